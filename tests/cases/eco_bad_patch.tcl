# A gate-level patch that names an output the busy flop lacks, for the patch step's bad case

set busy_n [patch_net {u_readback.busy$_SDFFE_PN0P_/Q}]
make_instance eco_bad_buffer BUFx2_ASAP7_75t_L
connect_pin $busy_n eco_bad_buffer/A
