# Setup margin on dec_ready into the decoder port slice (release 1.3, routed top only)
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
