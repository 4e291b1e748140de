# Readback slot freed at the edge after its last beat (release 1.3)
# The slot's busy flop reads as free in the cycle in which the decoder slice reports the READBACK's release, so a
# read formed at the next edge takes the slot, as a queue place is taken. Every functional load of the flop moves
# to the masked signal, and the scan chain keeps the flop's own output.

set busy_n [patch_net {u_readback.busy$_SDFFE_PN0P_/QN}]
set release_n [patch_net {u_arbiter.u_slice.done_tag[3]$_SDFF_PN0_/QN}]
set busy_loads [patch_functional_loads $busy_n]

# release tag
make_instance eco_readback_release_inv INVx1_ASAP7_75t_L
set release [make_net eco_readback_release]
connect_pin $release_n eco_readback_release_inv/A
connect_pin $release eco_readback_release_inv/Y

# masked busy, low while busy and not released
make_instance eco_readback_busy_or OR2x2_ASAP7_75t_L
set masked_n [make_net eco_readback_busy_n]
connect_pin $busy_n eco_readback_busy_or/A
connect_pin $release eco_readback_busy_or/B
connect_pin $masked_n eco_readback_busy_or/Y

# loads moved
# A new net is used through the object that make_net returns, since the layout database may give it another name.
foreach pin $busy_loads {
  disconnect_pin $busy_n $pin
  connect_pin $masked_n $pin
}
