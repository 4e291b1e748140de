# Setup margin on dec_ready into the decoder port slice, and the hold that it costs (release 1.3, routed top only)
# The slice's out_free gate stands 63 um west of the two buffers that fan it out to the port register's enables, and
# it drove that wire itself, with a 169 ps slew at SS. A buffer beside the gate now drives the wire.

set free_n [patch_net {_19240_/Y}]

make_instance eco_dec_ready_buffer BUFx12f_ASAP7_75t_L
set far [make_net eco_dec_ready_far]
connect_pin $free_n eco_dec_ready_buffer/A
connect_pin $far eco_dec_ready_buffer/Y
patch_near eco_dec_ready_buffer _19240_

foreach pin {place3602/A place3603/A} {
  disconnect_pin $free_n $pin
  connect_pin $far $pin
}

# hold on the spare entry
# The gate now drives only its near loads and reaches the spare entry's valid flop 10 to 12 ps early at FF (the
# first routed ECO, sign-off hold in both modes). Three of the flow's hold buffers go ahead of the flop's D pin, since
# that path has 231 ps of setup at SS.
set spare_d [patch_net {u_arbiter.u_slice.spare_valid$_SDFF_PN0_/D}]
set previous $spare_d
foreach stage {1 2 3} {
  make_instance eco_spare_valid_hold$stage BUFx2_ASAP7_75t_R
  set next [make_net eco_spare_valid_hold$stage]
  connect_pin $previous eco_spare_valid_hold$stage/A
  connect_pin $next eco_spare_valid_hold$stage/Y
  patch_near eco_spare_valid_hold$stage {u_arbiter.u_slice.spare_valid$_SDFF_PN0_}
  set previous $next
}
disconnect_pin $spare_d {u_arbiter.u_slice.spare_valid$_SDFF_PN0_/D}
connect_pin $previous {u_arbiter.u_slice.spare_valid$_SDFF_PN0_/D}
