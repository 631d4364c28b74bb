=====================================
Power grid sizing and the bump sites
=====================================

The architecture plan (section 8) and design review R14 ask for the M8 and
M9 mesh and the stacks below it to be sized for 1.6% static drop by an
estimate at the floorplan, against the 2% limit on each rail. The estimate
is scripts/ir_estimate.py (make ir-estimate) on the floorplan's DEF and bump
list. It draws every supply strap of the DEF onto a 1 um grid as sheet
conductance, spreads the standard-cell current over the rows and each
macro's current over its outline, holds the rails at the supply under the
16 um pads, and adds the mean drop per via cut and along the rails.

1. Runs
=======

The following table gives the estimate and, where one was run, sign-off's
static drop on the same grid. The estimate is given twice: with the plan's
figures (90 mW of cells, 3 mW per cache macro and 4 mW per header macro,
198 mW) and with the split of sign-off's workload power in run 3 (35.4 mW
of cells, 266.4 mW of macros, about 7.6 mW a macro).

===== ===================================== ======= ========= =========== ===========
Grid  Mesh and bumps                        Die um  Plan's    Sign-off's  Sign-off
                                                    power     power       (VDD, VSS)
===== ===================================== ======= ========= =========== ===========
A     M8/M9 2 um per 12.5 um, rails in      309x194 1.34%     not run     not run
      alternate columns (stand-in netlist)
B     as A (run 3)                          311x194 1.40%     3.05%       4.28%, 4.65%
C     as A, straps 4 um (estimate only)     311x194 n/a       2.09%       not run
D     M8/M9 2 um per 6.25 um, both rails    311x194 0.58%     1.14%       not run
      in every column (run 5)
===== ===================================== ======= ========= =========== ===========

2. Findings
===========

Grid A met the plan's 1.6% by the estimate, but run 3 showed that it did not
hold at sign-off, for two reasons. Sign-off's workload puts 266.4 mW on the
macros, not the plan's 108 mW, and the estimate reads about two thirds of
sign-off's drop on the same power (3.05% against 4.65%). Sign-off's worst
points were the cache macros in the die corners: VDD at the north-east
macro (301.5, 172.5 um) and VSS at the south-west one (9.4, 21.9 um). With
the rails in alternate bump columns, VDD had no pad within 40 um of the east
edge and VSS none within 40 um of the west edge.

Grid D keeps the bump pitch (50 um per rail both ways, rails 25 um apart)
but gives every column both rails, alternating by row, with the outer
columns 5.5 um from the die's east and west edges. It also doubles the M8
and M9 straps at the largest width that M8 allows (2 um), one of each rail
every 6.25 um. With the estimate's shortfall taken as the factor seen in run
3 (1.5), grid D comes to about 1.7% at sign-off's power, inside 2% but above
the plan's 1.6%, and 0.9% at the plan's power.

3. Open
=======

Sign-off has not yet judged grid D; its drop is an estimate. Sign-off's
feed points must follow the new bump list: the floorplan now writes them,
three points on every M9 strap that lies wholly under a pad, to
build/lebrija_mcr/reports/power_sources.toml, and the sign-off
configuration's lists were written for grid A. The estimate was seen to fail
on two bad inputs: with the M8 and M9 straps of grid B narrowed to 0.4 um it
read 2.41% and exited 1; with the VSS pads left out of the bump list it
stopped with "cannot measure: no bumps of VSS" and exited 2.
