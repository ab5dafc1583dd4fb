# MEMORIES
# Map every unpacked array to one register per element before synth runs. Its memory pass would
# otherwise widen arrays that are written together (u_isect.captured, u_isect.hold) into words of
# up to 512 bits, and the flops would lose the element names that the rtl check pairs them by.
yosys proc
memory -nowiden

# REGISTERS
# Keep every flop, so that equal registers (cmd_credit and u_ray_intake.pop_seen, the start delay
# line and u_isect.issued) are not merged under one name. opt_dff still replaces a flop whose
# input is constant (bits 0, 1, 7 and 8 of u_fetch_ctrl.last_row) in spite of the attribute.
setattr -set keep 1 t:\$*dff*
