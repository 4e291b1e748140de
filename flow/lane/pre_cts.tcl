# The platform estimates clock wires at 51 ohm/um, while M5, where the tree is routed, has 19. The builder would
# otherwise size the tree for wires almost three times as resistive as the ones it gets.
set_wire_rc -clock -layer M5
