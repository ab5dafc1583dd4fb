# MEMORIES
# Map every unpacked array to one register per element before synth runs. Its memory pass would
# otherwise widen arrays that are written together (u_isect.captured, u_isect.hold) into words of
# up to 512 bits, and the flops would lose the element names that the rtl check pairs them by.
yosys proc
memory -nowiden

# REGISTERS
# Keep every flop, so that equal registers (cmd_credit and u_ray_intake.pop_seen, the start delay
# line and u_isect.issued) are not merged under one name.
setattr -set keep 1 t:\$*dff*

# CONSTANT BITS
# Bits 0, 1, 7 and 8 of u_fetch_ctrl.last_row are only ever written with 1. opt_dff replaces a flop
# that has constant data and no power-up value by that constant, keep or not, and the rtl check then
# finds no partner for them. A power-up value of 0, seen by synthesis alone, keeps the four flops.
select -assert-count 1 rbu_fetch_ctrl*/w:last_row
setattr -set init 14'bxxxxx00xxxxx00 rbu_fetch_ctrl*/w:last_row
