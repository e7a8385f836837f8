module vrs_back #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic [3:0]   clk_g,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         aq_valid,
  output logic         aq_ready,
  input  logic         aq_bin_end,
  input  logic         aq_parity,
  input  logic [5:0]   aq_x,
  input  logic [4:0]   aq_y,
  input  logic [1:0]   aq_log2w,
  input  logic [1:0]   aq_log2h,
  input  logic [3:0]   aq_coarse_cov,
  input  logic [63:0]  aq_fine_cov,
  input  logic [21:0]  aq_prim,
  input  logic [15:0]  aq_draw,

  input  logic [1:0]   bin_held,
  input  logic [1:0]   bin_clear,
  input  logic [63:0]  bin_colour_0,
  input  logic [63:0]  bin_colour_1,
  output logic         bin_release,
  output logic         bin_release_parity,

  output logic         quad_valid,
  output logic [63:0]  quad_data,
  input  logic         quad_credit,

  input  logic         ret_valid,
  input  logic [5:0]   ret_tag,
  input  logic [255:0] ret_data,
  output logic         ret_credit,

  output logic         store_valid,
  input  logic         store_ready,
  output logic [255:0] store_data,
  output logic         store_last
);

  // allocation and returns
  logic         credit_available;
  logic         quad_send;
  logic [5:0]   quad_tag;
  logic [63:0]  quad_word;
  logic         ret_arrived;
  logic [5:0]   ret_arrived_tag;
  logic [255:0] ret_arrived_data;

  assign quad_word = {aq_draw, aq_prim, aq_parity, aq_coarse_cov, aq_log2h, aq_log2w, aq_y, aq_x, quad_tag};

  vrs_shader_if u_shader_if (
    .clk             (clk_g[1]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .quad_send       (quad_send),
    .quad_word       (quad_word),
    .credit_available(credit_available),
    .ret_arrived     (ret_arrived),
    .ret_arrived_tag (ret_arrived_tag),
    .ret_arrived_data(ret_arrived_data),
    .quad_valid      (quad_valid),
    .quad_data       (quad_data),
    .quad_credit     (quad_credit),
    .ret_valid       (ret_valid),
    .ret_tag         (ret_tag),
    .ret_data        (ret_data),
    .ret_credit      (ret_credit)
  );

  // ordering window
  logic                    store_write;
  logic [5:0]              store_write_tag;
  logic                    store_write_macro;
  logic                    store_read;
  logic [5:0]              store_read_tag;
  logic                    store_read_macro;
  logic                    wb_parity;
  logic                    pick_enable;
  logic                    wb_drained;
  logic                    payload_valid;
  logic [5:1]              payload_x;
  logic [4:1]              payload_y;
  logic [1:0]              payload_log2w;
  logic [1:0]              payload_log2h;
  logic [63:0]             payload_cov;
  logic [WINDOW_DEPTH-1:0] eligible;
  logic                    pick_go;

  vrs_order_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk_g             (clk_g),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .aq_valid          (aq_valid),
    .aq_ready          (aq_ready),
    .aq_bin_end        (aq_bin_end),
    .aq_parity         (aq_parity),
    .aq_x              (aq_x[5:1]),
    .aq_y              (aq_y[4:1]),
    .aq_log2w          (aq_log2w),
    .aq_log2h          (aq_log2h),
    .aq_fine_cov       (aq_fine_cov),
    .credit_available  (credit_available),
    .quad_send         (quad_send),
    .quad_tag          (quad_tag),
    .ret_arrived       (ret_arrived),
    .ret_arrived_tag   (ret_arrived_tag),
    .store_write       (store_write),
    .store_write_tag   (store_write_tag),
    .store_write_macro (store_write_macro),
    .store_read        (store_read),
    .store_read_tag    (store_read_tag),
    .store_read_macro  (store_read_macro),
    .wb_parity         (wb_parity),
    .pick_enable       (pick_enable),
    .bin_release       (bin_release),
    .bin_release_parity(bin_release_parity),
    .wb_drained        (wb_drained),
    .payload_valid     (payload_valid),
    .payload_x         (payload_x),
    .payload_y         (payload_y),
    .payload_log2w     (payload_log2w),
    .payload_log2h     (payload_log2h),
    .payload_cov       (payload_cov),
    .eligible          (eligible),
    .pick_go           (pick_go)
  );

  // result store
  logic [255:0] fragment_data;

  vrs_result_store u_result_store (
    .clk        (clk_g[1]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .write      (store_write),
    .write_tag  (store_write_tag),
    .write_macro(store_write_macro),
    .write_data (ret_arrived_data),
    .read       (store_read),
    .read_tag   (store_read_tag),
    .read_macro (store_read_macro),
    .read_data  (fragment_data)
  );

  // upsampler and tile memory
  logic             upsampler_idle;
  logic             write_cycle;
  logic [7:0]       write_bank;
  logic [7:0][7:0]  write_address;
  logic [7:0][63:0] write_data;
  logic             row_read;
  logic             row_write;
  logic [7:0]       row_address;
  logic [63:0]      row_colour;
  logic [7:0][63:0] row_data;

  vrs_upsampler u_upsampler (
    .clk          (clk_g[2]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .quad_valid   (payload_valid),
    .quad_x       (payload_x),
    .quad_y       (payload_y),
    .quad_log2w   (payload_log2w),
    .quad_log2h   (payload_log2h),
    .quad_cov     (payload_cov),
    .fragment_data(fragment_data),
    .idle         (upsampler_idle),
    .write_cycle  (write_cycle),
    .bank_write   (write_bank),
    .bank_address (write_address),
    .bank_data    (write_data)
  );

  vrs_tile_memory u_tile_memory (
    .clk          (clk_g[2]),
    .test_mode    (test_mode),
    .write_bank   (write_bank),
    .write_address(write_address),
    .write_data   (write_data),
    .row_read     (row_read),
    .row_write    (row_write),
    .row_address  (row_address),
    .row_colour   (row_colour),
    .row_data     (row_data)
  );

  // store-out and bin sequencing
  logic writeback_idle;

  assign writeback_idle = wb_drained & upsampler_idle;

  vrs_store_out u_store_out (
    .clk               (clk_g[3]),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .writeback_idle    (writeback_idle),
    .bin_held          (bin_held),
    .bin_clear         (bin_clear),
    .bin_colour_0      (bin_colour_0),
    .bin_colour_1      (bin_colour_1),
    .wb_parity         (wb_parity),
    .pick_enable       (pick_enable),
    .bin_release       (bin_release),
    .bin_release_parity(bin_release_parity),
    .row_read          (row_read),
    .row_write         (row_write),
    .row_address       (row_address),
    .row_colour        (row_colour),
    .row_data          (row_data),
    .store_valid       (store_valid),
    .store_ready       (store_ready),
    .store_data        (store_data),
    .store_last        (store_last)
  );

  // a lone return is picked in the cycle after its write and reaches the banks
  // six edges after arrival; the samples compared must all come from outside a
  // core reset, which clears the write and drops the return
  writeback_latency : assert property (
    @(posedge clk_g[1]) disable iff (!rst_n)
    !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3) || !$past(rst_n, 4) || !$past(rst_n, 5)
    || !($past(store_write, 5) && $past(pick_go, 4) && $past(eligible, 4) == (WINDOW_DEPTH'(1) << $past(store_write_tag, 5))) || write_cycle
  );

endmodule
