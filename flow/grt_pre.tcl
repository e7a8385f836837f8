# Global-route capacity per layer. With the platform's 0.25 on M2 to M7 the
# global route of run 12 put 91% of the wire on M2 to M4, and the detailed
# router's first iteration left 21,915 violations, 12,479 of them on M2.
# Taking more of M2 and M3 away moved the demand up (trial on run 12's tree:
# M2 -41%, M3 -20%, M5 +122%, M6 +69%, wire +1.3%, no overflow).
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
