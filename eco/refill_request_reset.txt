# Release 1.2: no refill request after a short core reset
# Read by flow/eco_metal.tcl in the metal stage, after
# eco/clock_switch_reset.txt, on the final database of the base layers
# (release 1.1). It makes the change of eco/refill_request_reset.patch:
# the refill engine loads a request only while the synchronized
# acknowledge is high. The names are those of the base's final database.
# Synthesis built the request load as the AND of _31813_ (from
# u_refill_engine._23107_) and other terms, and _31813_ enters every use
# of the load and nothing else: the inverted load that drives the request
# register and the request FIFO's read side, and the 28 gates that select
# the FIFO's head into refill_req_line and refill_req_stream. Its three
# loads are the buffers fanout24030, fanout24031 and fanout24032. Spare
# group 45's NAND and an inverter, 60 and 58 um from u_refill_engine._23107_,
# put the synchronized acknowledge into _31813_ for all three.

# _31813_ AND core_acknowledge_sync
net eco_load_term_n
net eco_load_term
connect spare_g45_nand2_0 A _31813_
connect spare_g45_nand2_0 B u_refill_engine.core_acknowledge_sync
connect spare_g45_nand2_0 Y eco_load_term_n
connect spare_g45_inv_1 A eco_load_term_n
connect spare_g45_inv_1 Y eco_load_term

# Feed the three buffers of _31813_ from the gated term
connect fanout24030 A eco_load_term
connect fanout24031 A eco_load_term
connect fanout24032 A eco_load_term
