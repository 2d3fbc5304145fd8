# ==============================================================================
# settings.mk : settings of the restart change
# ==============================================================================

# The change is made in the metal layers alone, on release 2.0's spare cells.
ECO_SPARES = 1

# Each gate of the patch drives one register pin. The weakest master that it
# uses (a21oi_1, nor2b_1 or xor2_1) reaches 0.6 ns output slew at the slow
# corner at 44 fF, which leaves 40 fF, or 230 um of wire at 0.173 fF/um, so
# the read data gates can take the register spares 195 to 212 um away.
ECO_SPARE_REACH = 220

# The changed registers (the read data port registers and the crossing
# FIFOs' reset synchronizers) lie above the register file, whose region's
# spares are the nearest.
ECO_SPARE_REGION = regs
