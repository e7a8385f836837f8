-- ordering window, cycle level
-- The rule body reads every register as it was at the start of the cycle,
-- except where a statement uses a value written earlier in the same body.

const
  DEPTH: 3;
  XBITS: 1;
  YBITS: 0;
  MIN_LATENCY: 2;
  MAX_WRITES: 1 << (2 * (XBITS + YBITS));

type
  tag_t: 0..DEPTH-1;
  choice_t: 0..DEPTH;
  parity_t: 0..1;
  gen_t: 0..1;
  macro_t: 0..1;
  x_t: 0..(1 << XBITS)-1;
  y_t: 0..(1 << YBITS)-1;
  sx_t: 0..XBITS;
  sy_t: 0..YBITS;
  age_t: 0..MIN_LATENCY;
  hold_t: 0..MAX_WRITES-1;
  writes_t: 1..MAX_WRITES;

  footprint_t: record
    x: x_t;
    y: y_t;
    sx: sx_t;
    sy: sy_t;
  end;

  input_t: enum { IDLE, QUAD, BIN_END };
  state_t: enum { FREE, ISSUED, RETURNED };

  entry_t: record
    state: state_t;
    bin: parity_t;
    footprint: footprint_t;
    macro: macro_t;
    row: array[tag_t] of boolean;
    ready: boolean;
  end;

  shader_t: record
    busy: boolean;
    age: age_t;
    gen: gen_t;
  end;

  return_reg_t: record
    valid: boolean;
    tag: tag_t;
    gen: gen_t;
  end;

  pick_reg_t: record
    valid: boolean;
    tag: tag_t;
    macro: macro_t;
    gen: gen_t;
  end;

var
  window: array[tag_t] of entry_t;
  gen: array[tag_t] of gen_t;
  shader: array[tag_t] of shader_t;
  return_reg: return_reg_t;
  pick_reg: pick_reg_t;
  store: array[macro_t] of array[tag_t] of gen_t;
  last_pick: tag_t;
  hold: hold_t;

  -- ghost: older[i][j] when j was allocated before i and both are in the window
  older: array[tag_t] of array[tag_t] of boolean;

  alloc_open: boolean;
  alloc_bin: parity_t;
  next_parity: parity_t;
  wb_bin: parity_t;
  held: array[parity_t] of boolean;
  ended: array[parity_t] of boolean;
  store_out: boolean;

-- the window's compare: origins agree above the larger size on each axis
function compare(a: footprint_t; b: footprint_t): boolean;
var
  mx: sx_t;
  my: sy_t;
begin
  if a.sx > b.sx then mx := a.sx; else mx := b.sx; end;
  if a.sy > b.sy then my := a.sy; else my := b.sy; end;
  return (a.x >> mx) = (b.x >> mx) & (a.y >> my) = (b.y >> my);
end;

-- reference for the checks: the rectangles intersect
function overlap(a: footprint_t; b: footprint_t): boolean;
begin
  return a.x < b.x + (1 << b.sx) & b.x < a.x + (1 << a.sx)
         & a.y < b.y + (1 << b.sy) & b.y < a.y + (1 << a.sy);
end;

-- A one-cell quad stands for a quad at rate 2x1 (one write cycle) and a
-- two-cell quad for one at rate 4x2 (four). A shorter hold would end before
-- the ready bits behind a two-cell quad are set, and never hold a ready entry.
function write_cycles(f: footprint_t): writes_t;
begin
  return 1 << (2 * (f.sx + f.sy));
end;

function in_window(t: tag_t): boolean;
begin
  return window[t].state != FREE;
end;

function row_clear(t: tag_t): boolean;
begin
  return forall j: tag_t do !window[t].row[j] end;
end;

-- the ready register: returned, with a clear row in the cycle before
function eligible(t: tag_t): boolean;
begin
  return window[t].ready & window[t].bin = wb_bin;
end;

function lowest_free(): choice_t;
begin
  for t: tag_t do
    if window[t].state = FREE then
      return t;
    end;
  end;
  return DEPTH;
end;

-- round robin from the entry after the last one picked
function next_pick(): choice_t;
var
  t: tag_t;
begin
  if hold != 0 then
    return DEPTH;
  end;
  for step: 1..DEPTH do
    t := (last_pick + step) % DEPTH;
    if eligible(t) then
      return t;
    end;
  end;
  return DEPTH;
end;

function writeback_done(): boolean;
begin
  return ended[wb_bin] & !store_out & !pick_reg.valid & hold = 0
         & forall t: tag_t do !(in_window(t) & window[t].bin = wb_bin) end;
end;

procedure release(t: tag_t);
begin
  window[t].state := FREE;
  window[t].ready := false;
  undefine window[t].bin;
  undefine window[t].footprint;
  undefine window[t].macro;
  undefine window[t].row;
  undefine gen[t];
  for i: tag_t do
    older[i][t] := false;
  end;
  undefine older[t];
end;

startstate
begin
  for t: tag_t do
    release(t);
    shader[t].busy := false;
    undefine shader[t].age;
    undefine shader[t].gen;
    for m: macro_t do
      undefine store[m][t];
    end;
  end;
  return_reg.valid := false;
  undefine return_reg.tag;
  undefine return_reg.gen;
  pick_reg.valid := false;
  undefine pick_reg.tag;
  undefine pick_reg.macro;
  undefine pick_reg.gen;
  last_pick := DEPTH - 1;
  hold := 0;
  alloc_open := false;
  undefine alloc_bin;
  next_parity := 0;
  wb_bin := 0;
  for p: parity_t do
    held[p] := false;
    ended[p] := false;
  end;
  store_out := false;
end;

ruleset input: input_t; x: x_t; y: y_t; sx: sx_t; sy: sy_t; ret: choice_t; finish: boolean do
  rule "cycle"
    (input = QUAD -> (((x >> sx) << sx) = x & ((y >> sy) << sy) = y))
    & (input != QUAD -> (x = 0 & y = 0 & sx = 0 & sy = 0))
    & (ret != DEPTH -> (shader[ret].busy & shader[ret].age >= MIN_LATENCY))
    & (finish -> store_out)
  ==>
  var
    footprint: footprint_t;
    picked: choice_t;
    free_tag: choice_t;
    read_macro: macro_t;
    write_macro: macro_t;
    read_tag: tag_t;
    starts: boolean;
    throttled: boolean;
    ready_next: array[tag_t] of boolean;
  begin
    footprint.x := x;
    footprint.y := y;
    footprint.sx := sx;
    footprint.sy := sy;

    -- decisions on the registered state
    picked := next_pick();
    free_tag := lowest_free();
    starts := input != IDLE & !alloc_open & !held[next_parity];
    throttled := hold != 0 & exists t: tag_t do eligible(t) end;
    -- ready register, from the row before the pick clears it
    for t: tag_t do
      ready_next[t] := ((window[t].state = RETURNED & t != picked)
                        | (return_reg.valid & return_reg.tag = t))
                       & row_clear(t);
    end;

    -- shader ageing
    for t: tag_t do
      if shader[t].busy & shader[t].age < MIN_LATENCY then
        shader[t].age := shader[t].age + 1;
      end;
    end;

    -- result-store read of last cycle's pick
    if pick_reg.valid then
      read_macro := pick_reg.macro;
      read_tag := pick_reg.tag;
      assert !isundefined(store[read_macro][read_tag]) "read of a word that holds no data";
      assert store[read_macro][read_tag] = pick_reg.gen "read returns another quad's data";
      undefine store[read_macro][read_tag];
      write_macro := 1 - read_macro;
    else
      write_macro := 0;
    end;

    -- result-store write and returned bit
    if return_reg.valid then
      assert !(pick_reg.valid & write_macro = read_macro) "write and read on one macro";
      assert window[return_reg.tag].state = ISSUED "return for a tag that is not issued";
      assert gen[return_reg.tag] = return_reg.gen "return for an earlier holder of the tag";
      assert isundefined(store[write_macro][return_reg.tag]) "write over data not yet read";
      store[write_macro][return_reg.tag] := return_reg.gen;
      window[return_reg.tag].state := RETURNED;
      window[return_reg.tag].macro := write_macro;
    end;

    -- bin start and bin-end marker
    if starts then
      alloc_bin := next_parity;
      next_parity := 1 - next_parity;
      held[alloc_bin] := true;
      ended[alloc_bin] := false;
      alloc_open := true;
    end;
    if input = BIN_END & alloc_open then
      ended[alloc_bin] := true;
      alloc_open := false;
    end;

    -- allocation
    if input = QUAD & alloc_open & free_tag != DEPTH then
      assert !shader[free_tag].busy "tag reused while its quad is in the shader";
      for j: tag_t do
        window[free_tag].row[j] := in_window(j) & j != picked & window[j].bin = alloc_bin
                                   & compare(window[j].footprint, footprint);
        older[free_tag][j] := in_window(j) & j != picked;
        older[j][free_tag] := false;
      end;
      if picked != DEPTH then
        cover "allocation beside a pick" true;
        if window[picked].bin = alloc_bin & overlap(window[picked].footprint, footprint) then
          cover "allocation overlapping the same cycle's pick" true;
        end;
      end;
      if pick_reg.valid & pick_reg.tag = free_tag then
        cover "tag allocated in the cycle after its pick" true;
      end;
      window[free_tag].state := ISSUED;
      window[free_tag].bin := alloc_bin;
      window[free_tag].footprint := footprint;
      -- a free tag's identity matters only while its old data waits for the read
      if pick_reg.valid & pick_reg.tag = free_tag then
        gen[free_tag] := 1 - pick_reg.gen;
      else
        gen[free_tag] := 0;
      end;
      shader[free_tag].busy := true;
      shader[free_tag].age := 0;
      shader[free_tag].gen := gen[free_tag];
    end;

    -- pick
    if picked != DEPTH then
      for j: tag_t do
        assert !(older[picked][j] & in_window(j) & j != free_tag
                 & window[j].bin != window[picked].bin)
          "pick across the bin barrier";
        assert !(older[picked][j] & in_window(j) & j != free_tag
                 & window[j].bin = window[picked].bin
                 & overlap(window[j].footprint, window[picked].footprint))
          "overlapping quads out of order";
      end;
      if return_reg.valid & pick_reg.valid then
        cover "pick while a write and a read proceed" true;
      end;
      pick_reg.valid := true;
      pick_reg.tag := picked;
      pick_reg.macro := window[picked].macro;
      pick_reg.gen := gen[picked];
      hold := write_cycles(window[picked].footprint) - 1;
      last_pick := picked;
      for i: tag_t do
        if in_window(i) then
          window[i].row[picked] := false;
        end;
      end;
      release(picked);
    else
      if throttled then
        cover "eligible pick held by the upsampler" true;
      end;
      pick_reg.valid := false;
      undefine pick_reg.tag;
      undefine pick_reg.macro;
      undefine pick_reg.gen;
      if hold != 0 then
        hold := hold - 1;
      end;
    end;

    -- shader return into the port register
    if ret != DEPTH then
      return_reg.valid := true;
      return_reg.tag := ret;
      return_reg.gen := shader[ret].gen;
      shader[ret].busy := false;
      undefine shader[ret].age;
      undefine shader[ret].gen;
    else
      return_reg.valid := false;
      undefine return_reg.tag;
      undefine return_reg.gen;
    end;

    -- ready register
    for t: tag_t do
      window[t].ready := ready_next[t];
    end;

    -- store-out, which also stands for the next bin's clear pass
    if finish then
      store_out := false;
      held[wb_bin] := false;
      ended[wb_bin] := false;
      wb_bin := 1 - wb_bin;
    elsif writeback_done() then
      store_out := true;
    end;
  end;
end;

-- dependency rows
invariant "row points at an older quad of the same bin that overlaps"
  forall i: tag_t do forall j: tag_t do
    (in_window(i) & window[i].row[j]) ->
      (in_window(j) & older[i][j] & window[j].bin = window[i].bin
       & overlap(window[j].footprint, window[i].footprint))
  end end;

invariant "every older overlapping quad of the same bin is in the row"
  forall i: tag_t do forall j: tag_t do
    (in_window(i) & in_window(j) & older[i][j] & window[j].bin = window[i].bin
     & overlap(window[j].footprint, window[i].footprint)) -> window[i].row[j]
  end end;

-- ownership and data
invariant "a tag in the shader or the return register is issued"
  forall t: tag_t do
    (shader[t].busy | (return_reg.valid & return_reg.tag = t)) -> window[t].state = ISSUED
  end;

invariant "a returned quad's data is in the macro it recorded"
  forall t: tag_t do
    window[t].state = RETURNED ->
      (!isundefined(store[window[t].macro][t]) & store[window[t].macro][t] = gen[t])
  end;

invariant "a quad's data is written once"
  forall t: tag_t do
    (!isundefined(store[0][t]) & !isundefined(store[1][t])) ->
      (pick_reg.valid & pick_reg.tag = t & window[t].state = RETURNED)
  end;

-- bins
invariant "at most two bins in flight"
  forall t: tag_t do in_window(t) -> held[window[t].bin] end;

invariant "no quad of the writeback bin during its store-out"
  store_out -> forall t: tag_t do !(in_window(t) & window[t].bin = wb_bin) end;

invariant "a quad of the next bin waits for the writeback bin"
  forall i: tag_t do forall j: tag_t do
    (in_window(i) & in_window(j) & window[i].bin != window[j].bin & older[i][j])
      -> window[j].bin = wb_bin
  end end;

-- ready register
invariant "a ready entry is returned and its row is clear"
  forall t: tag_t do
    window[t].ready -> (window[t].state = RETURNED & row_clear(t))
  end;

invariant "a returned entry with a clear row waits only in the cycle after a pick"
  forall t: tag_t do
    (window[t].state = RETURNED & row_clear(t) & !window[t].ready) -> pick_reg.valid
  end;

-- progress
invariant "the oldest quad of the writeback bin is never blocked"
  forall i: tag_t do
    (in_window(i) & window[i].bin = wb_bin
     & !exists j: tag_t do older[i][j] & in_window(j) & window[j].bin = wb_bin end)
      -> row_clear(i)
  end;

invariant "a returned writeback bin picks once the upsampler is free"
  (hold = 0 & !pick_reg.valid
   & exists t: tag_t do in_window(t) & window[t].bin = wb_bin end
   & forall t: tag_t do (in_window(t) & window[t].bin = wb_bin) -> window[t].state = RETURNED end)
    -> next_pick() != DEPTH;

-- collisions the model must reach
cover "three-quad chain, the youngest waits for a quad it does not overlap"
  exists i: tag_t do exists j: tag_t do exists k: tag_t do
    in_window(i) & in_window(j) & in_window(k)
    & window[j].row[i] & window[k].row[j]
    & !overlap(window[i].footprint, window[k].footprint)
  end end end;

cover "overlapping quad of the next bin returned behind the barrier"
  exists i: tag_t do exists j: tag_t do
    in_window(i) & window[j].state = RETURNED & older[j][i]
    & window[i].bin = wb_bin & window[j].bin != wb_bin
    & overlap(window[i].footprint, window[j].footprint)
  end end;

cover "returned entry held for a cycle after its row clears"
  exists t: tag_t do
    window[t].state = RETURNED & row_clear(t) & !window[t].ready
  end;
