# revision C0: B0's function and gating in a lower slot, the middle band cut from 68 to 53 um

# Outline. The south row of three mask and scale groups and their 10 um channels sets A0's width, so the
# saving comes from the middle band. Holding the logic to about 70% of the rows that it can use after repair
# leaves about 11,800 um2 of them: 55 steps of eight rows, 118.80 um (1.80:1, 63.9% at the floorplan).
set core_height 118.80
set die_height 123.12
set aspect 1.8
set utilization 0.639

# with the mend the routed cells fill 84.2% of C0's core (run 37), so the floorplan check allows 84.9%
set utilization_growth 0.21

# north and south pins at A0's places; west and east pins in A0's order, spread again over the middle band
set pin_source $::env(C0_PIN_SOURCE)
set pin_respace_sides {left right}

# no metal-change logic; the tree options are B0's
set end_carry_ties 0
set cts_options {-clone_clock_gates}

# The tree copies no gate while the gate cells are kept from repair, so a gate whose registers lie more than
# 30 um away is moved to them, or copied for each far group, ahead of the tree.
set gate_reach 30
