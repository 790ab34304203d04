# Release 1.2: no refill request after a short core reset
# Read by flow/eco_metal.tcl in the metal stage, after
# eco/clock_switch_reset.txt, on the final database of the base layers
# (release 1.1). It makes the change of eco/refill_request_reset.patch:
# the refill engine loads a request only while the synchronized
# acknowledge is high. Spare group 45's NOR and inverter, 45 to 51 um from
# the request-load gate, take the place of that gate's output. The names
# are those of the base's final database: _31847_ is the inverted request
# load from u_refill_engine._23141_, whose only load is the buffer
# fanout23916, and _33980_ is the inverted output of the acknowledge
# synchronizer's second register.

# request_load AND core_acknowledge_sync = NOR(NOT request_load, NOT core_acknowledge_sync)
net eco_request_load
net eco_request_load_n
connect spare_g45_nor2_0 A _31847_
connect spare_g45_nor2_0 B _33980_
connect spare_g45_nor2_0 Y eco_request_load
connect spare_g45_inv_1 A eco_request_load
connect spare_g45_inv_1 Y eco_request_load_n

# Feed the request-load buffer tree from the gated load
connect fanout23916 A eco_request_load_n
