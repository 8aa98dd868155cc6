# CLOCK GATES
# Read after pdcch_tx_shift.sdc. With SE held at 1 by scan_en, OpenSTA takes the gate's conditional CLK to GCLK
# arcs, which pass only a falling edge, and disables its unconditional arc, so no rising edge reaches the registers
# behind a gate and their paths go untimed. SE is held at 0 on the gates alone, which leaves the unconditional arc
# enabled. The gate passes the clock in shift whichever input opens it, and its CLK to GCLK delay does not depend on
# SE, so no other path changes.
set_case_analysis 0 [get_pins {*.u_icg*/SE}]
