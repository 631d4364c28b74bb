==========
Run table
==========

Each row is one run of the flow at full size. WNS and TNS are setup slack at
the slow corner with 5% derates and the specification's uncertainty, as the
flow reports them after the stage named, with estimated parasitics before
routing and extracted ones at the final stage. Hold is the worst hold slack
at the same point. The commit is the one whose RTL and scripts the run used.

=== ========= ================ ======== ========== ========= ========= ======= ======= ==========
Run Commit    Stage reached    WNS (ps) TNS (ns)   Hold (ps) Overflow  Markers Cells   Area (um2)
=== ========= ================ ======== ========== ========= ========= ======= ======= ==========
1   f742464   placement        -820.6   -1,062.1   -42.6     n/a       n/a     167,624 n/a
2   1c9bcf7   placement        -794.1   -447.2     n/a       n/a       n/a     94,053  n/a
3   20c4071   placement        -448.4   -148.7     -30.9     n/a       n/a     82,748  n/a
3   20c4071   clock tree       -444.2   -415.3     0.8       n/a       n/a     82,748  n/a
3   20c4071   global route     -621.8   -905.4     -13.5     0         n/a     82,748  n/a
3   20c4071   detailed route   -516.4   -806.7     -2.5      0         793     82,748  n/a
3   20c4071   ECO              -422.4   -347.7     1.1       0         793     82,748  n/a
3   20c4071   final, extracted -133.1   -5.7       -9.6      0         793     82,748  n/a
4   20c4071+  placement        -284.4   -64.0      -32.1     n/a       n/a     82,748  n/a
4   20c4071+  clock tree       -372.3   -1,115.6   -100.6    n/a       n/a     82,748  n/a
4   20c4071+  global route     -485.1   -1,535.5   -46.2     0         n/a     82,748  n/a
4   20c4071+  ECO, extracted   -425.7   -661.8     2.1       0         0       82,748  n/a
5   20c4071+  clock tree       -389.7   -1,166.4   -89.0     n/a       n/a     82,748  n/a
5   20c4071+  global route     -564.9   -1,820.1   -37.6     0         n/a     82,748  n/a
5   20c4071+  final, extracted -439.3   -939.0     1.6       0         0       82,748  41,951
6   5384008+  placement        -289.9   -310.9     -32.1     n/a       n/a     84,812  n/a
7   5384008+  placement        -394.0   -371.1     -32.2     n/a       n/a     84,416  n/a
7   5384008+  clock tree       -241.6   -138.4     0.8       n/a       n/a     84,416  n/a
7   5384008+  global route     -383.3   -793.4     -32.6     0         n/a     84,416  n/a
7   5384008+  final, extracted -248.5   -149.9     1.3       0         0       84,416  41,166
8   5384008+  placement        -258.4   -258.8     -32.3     n/a       n/a     84,730  n/a
8   5384008+  clock tree       -203.3   -409.5     0.9       n/a       n/a     84,730  n/a
8   5384008+  global route     -346.9   -774.1     -20.4     0         n/a     84,730  n/a
8   5384008+  ECO, extracted   -255.5   -266.5     1.8       0         0       84,730  41,340
9   9067e1a+  final, extracted -205.3   n/a        1.3       0         0       84,730  n/a
10  18b5a3f   placement        -222.5   -26.3      -31.8     n/a       n/a     85,217  n/a
10  18b5a3f   clock tree       -256.2   -284.9     -130.5    n/a       n/a     85,217  n/a
10  18b5a3f   global route     -257.3   -443.4     -146.4    0         n/a     85,217  n/a
10  18b5a3f   ECO              -205.7   -135.5     -11.4     0         0       85,217  n/a
10  18b5a3f   final, extracted -206.1   -136.3     -11.5     0         0       85,217  n/a
11  5ebf3ed   placement        -248.9   -59.8      -34.8     n/a       n/a     85,158  n/a
11  5ebf3ed   clock tree       -212.7   -130.5     -14.9     n/a       n/a     85,158  n/a
11  5ebf3ed   global route     -296.3   -230.6     -22.0     0         n/a     85,158  n/a
11  5ebf3ed   ECO              -219.0   -86.5      1.2       0         0       85,158  n/a
11  5ebf3ed   final, extracted -219.3   -87.0      1.2       0         0       85,158  n/a
12  71386d0   placement        -245.5   -17.4      -32.4     n/a       n/a     84,656  n/a
12  71386d0   clock tree       -230.5   -100.6     -19.9     n/a       n/a     84,656  n/a
12  71386d0   global route     -336.2   -301.8     -29.2     0         n/a     84,656  n/a
12  71386d0   ECO              -241.0   -98.7      1.4       0         0       84,656  n/a
12  71386d0   final, extracted -241.1   -100.1     1.4       0         0       84,656  n/a
13  0c2137d   placement        -17.3    -0.1       -4.2      n/a       n/a     84,750  n/a
13  0c2137d   clock tree       -102.5   -0.3       -2.1      n/a       n/a     84,750  n/a
13  0c2137d   global route     -91.6    -1.0       -11.7     0         n/a     84,750  n/a
13  0c2137d   ECO              -66.7    -0.2       8.9       0         0       84,750  n/a
13  0c2137d   final, extracted -66.8    -0.2       8.9       0         0       84,750  n/a
14  09d59b0   placement        -17.3    -0.1       -4.2      n/a       n/a     84,750  n/a
14  09d59b0   clock tree       -21.1    -0.1       -16.4     n/a       n/a     84,750  n/a
14  09d59b0   global route     -75.0    -0.4       -20.7     0         n/a     84,750  n/a
14  09d59b0   ECO              1.0      0.0        -16.5     0         0       84,750  n/a
14  09d59b0   final, extracted 0.8      0.0        -16.5     0         0       84,750  n/a
15  307df01   placement        -17.3    -0.1       -4.2      n/a       n/a     84,750  n/a
15  307df01   clock tree       -34.4    -0.2       -17.2     n/a       n/a     84,750  n/a
15  307df01   global route     -71.4    -1.2       -23.2     0         n/a     84,750  n/a
15  307df01   ECO              5.9      0.0        9.8       0         0       84,750  n/a
15  307df01   final, extracted 3.7      0.0        9.8       0         0       84,750  n/a
16  15ca885   placement        -17.3    -0.1       -4.2      n/a       n/a     84,750  n/a
16  15ca885   clock tree       -25.9    -0.1       -11.5     n/a       n/a     84,750  n/a
16  15ca885   global route     -52.2    -0.5       -9.5      0         n/a     84,750  n/a
16  15ca885   ECO              5.7      0.0        10.0      0         0       84,750  n/a
16  15ca885   final, extracted 5.5      0.0        10.0      0         0       84,750  n/a
17  205ae3a   clock tree       -23.2    -0.1       -11.5     n/a       n/a     84,750  n/a
17  205ae3a   global route     -27.9    -0.2       -22.5     0         n/a     84,750  n/a
17  205ae3a   ECO              5.7      0.0        9.6       0         0       84,750  n/a
17  205ae3a   final, extracted 3.6      0.0        9.6       0         0       84,750  n/a
18  119527c   ECO              17.5     0.0        9.6       0         0       84,750  n/a
18  119527c   final, extracted 17.3     0.0        9.7       0         0       84,750  n/a
19  b4317aa+  clock tree       -27.0    -0.1       10.0      n/a       n/a     84,750  n/a
19  b4317aa+  global route     -31.9    -0.5       -13.8     0         n/a     84,750  n/a
19  b4317aa+  final, extracted 7.0      0.0        10.0      0         0       84,750  n/a
20  b4317aa+  ECO              5.5      0.0        10.0      0         0       84,750  n/a
20  b4317aa+  final, extracted 6.6      0.0        10.0      0         0       84,750  n/a
21  8d9972c+  placement        -45.5    -0.3       -10.0     n/a       n/a     84,823  n/a
21  8d9972c+  clock tree       -13.5    -0.1       10.0      n/a       n/a     84,823  n/a
21  8d9972c+  global route     -25.6    -0.2       -5.5      0         n/a     84,823  n/a
21  8d9972c+  ECO              9.1      0.0        9.3       0         0       84,823  n/a
21  8d9972c+  final, extracted 9.0      0.0        9.2       0         0       84,823  n/a
22  6711339   clock tree       -13.5    -0.1       10.0      n/a       n/a     84,823  n/a
22  6711339   global route     -28.3    -0.4       -5.2      0         n/a     84,823  n/a
22  6711339   ECO              1.9      0.0        8.7       0         0       84,823  n/a
22  6711339   final, extracted 1.8      0.0        8.7       0         0       84,823  n/a
23  5aa1a9c-  ECO placed       -47.1    -0.2       7.4       n/a       n/a     84,672  n/a
23  5aa1a9c-  ECO routed       -27.7    -0.1       8.7       n/a       0       84,672  n/a
23  5aa1a9c-  ECO repaired     1.4      0.0        10.6      n/a       0       84,672  n/a
24  3fe4ba4   ECO placed       -6.7     -0.0       7.5       n/a       n/a     84,672  n/a
24  3fe4ba4   ECO routed       1.9      0.0        8.7       n/a       0       84,672  n/a
24  3fe4ba4   ECO repaired     1.9      0.0        8.7       n/a       0       84,672  n/a
24  3fe4ba4   final, extracted 1.8      0.0        8.7       n/a       0       84,672  n/a
25  3567694   spares routed    1.9      0.0        8.7       n/a       0       84,672  n/a
25  3567694   final, extracted 1.8      0.0        8.7       n/a       0       84,672  n/a
25  cad8b4b-  spares routed    1.7      0.0        8.7       n/a       0       84,672  n/a
26  cad8b4b   spares placed    1.9      0.0        8.7       n/a       n/a     84,672  n/a
26  cad8b4b   spares routed    1.9      0.0        8.7       n/a       0       84,672  n/a
26  cad8b4b   final, extracted 1.8      0.0        8.7       n/a       0       84,672  n/a
27  94b1cd0+  metal, on leaf   1.8      0.0        8.7       n/a       0       84,965  n/a
27  94b1cd0+  metal, BUFx4     1.8      0.0        8.7       n/a       0       84,965  n/a
27  94b1cd0+  metal, inverters 1.8      0.0        8.7       n/a       0       84,965  n/a
28  34fe7a0   metal, extracted 1.8      0.0        8.7       n/a       0       84,965  n/a
29  031299a+  placement        -96.6    -3,183.1   -3.8      n/a       n/a     84,948  n/a
29  031299a+  clock tree       -31.2    -98.2      10.0      n/a       n/a     84,948  n/a
29  031299a+  global route     -58.5    -549.8     -4.3      0         n/a     84,948  n/a
29  031299a+  ECO              12.3     0.0        10.3      0         0       84,948  n/a
29  031299a+  spares routed    12.3     0.0        10.3      n/a       2       84,948  n/a
30  6af5d01+  clock tree       -31.2    -228.2     10.0      n/a       n/a     84,948  n/a
30  6af5d01+  ECO              9.0      0.0        10.2      0         0       84,948  n/a
30  6af5d01+  spares routed    9.0      0.0        10.2      n/a       2       84,948  n/a
31  f08ba3a+  clock tree       -43.6    -799.8     10.0      n/a       n/a     84,948  n/a
31  f08ba3a+  global route     -30.8    -365.5     -1.8      0         n/a     84,948  n/a
31  f08ba3a+  ECO              -0.8     -0.8       9.0       0         0       84,948  n/a
31  f08ba3a+  spares routed    4.8      0.0        9.1       n/a       2       84,948  n/a
32  d484508+  clock tree       -31.1    -115.2     10.0      n/a       n/a     84,948  n/a
32  d484508+  global route     -39.6    -540.3     0.4       0         n/a     84,948  n/a
32  d484508+  ECO              11.3     0.0        10.5      0         0       84,948  n/a
32  d484508+  spares routed    11.3     0.0        10.5      n/a       2       84,948  n/a
34  9775f03   placement        -96.6    -3,183.1   -3.8      n/a       n/a     84,948  n/a
34  9775f03   clock tree       -31.1    -115.2     10.0      n/a       n/a     84,948  n/a
34  9775f03   global route     -39.6    -540.3     0.4       0         n/a     84,948  n/a
34  9775f03   ECO              11.3     0.0        10.5      0         0       84,948  n/a
34  9775f03   final, extracted 11.3     0.0        10.5      n/a       0       84,948  n/a
=== ========= ================ ======== ========== ========= ========= ======= ======= ==========

Run 1 used the first complete RTL at QUEUE_DEPTH = 12. Run 2 is the first at
QUEUE_DEPTH = 4 (runs/queue_depth.rst). Run 3 is the RTL after the first
round of timing changes, taken through every stage to GDS (record
first_pass.rst). The cell column counts the synthesized netlist. The
placement of run 3 shows the design at 63.2% utilization in a 308.9 x
192.2 um core (311.0 x 194.4 um die), with 21,838 flops counted at the scan
flop's area. Router markers are the detailed router's own count; overflow
is global routing's.

Runs 4 and 5 used the RTL of the working tree after commit 20c4071
(marked 20c4071+), with one synthesized netlist, and the flow scripts of
their records. Run 4 is the last of three placements of the header macros
(record "Router markers at the header macros' pin edges") and the first
with no router markers. Run 5 adds the power grid with both rails in every
bump column (record "Power grid sizing and the bump sites"); its final
figures come from the flow's own extraction, read back before the report.
The final row of run 3 was read before that fix, with no wires on the nets,
so its -133.1 ps is not a routed figure. Area is the stage's cell and macro
area, repair and clock buffers included. Overflow counts gcell edges over
their full capacity; in run 5, 447 edges exceeded the reduced capacity that
global routing aims at, all with free tracks. Sign-off was not run on runs 4
and 5.

Runs 6 to 8 used the RTL of the working tree after commit 5384008 as it
stood at the start of each run, which the RTL's own changes moved between
runs, and the flow scripts of the record "Port buffers, shift hold, SLVT
share and clocks". From run 6 on, hold is the worse of the functional and
the shift mode, and the SLVT share is held under 30% after every setup
repair. Run 6 was stopped in its clock tree stage, once its port buffers
were seen to be HB1xp67 delay cells, and run 7 replaced it. Run 8 is a
rebuild through the ECO stage that a make call with another thread count
started on run 7's folder, with the RTL of that moment; its finish stage did
not run, and the stamps no longer count the thread count. A partial
sign-off (slack, electrical, clocks) judged run 7's final layout.

Run 9 is the rebuild of record "Port buffers, shift hold, SLVT share and
clocks", section "Clock check per corner, crossings and slew", on the RTL
and flow of commit 9067e1a with that record's clock changes. Run 10 took
commit 18b5a3f through every stage, and its whole sign-off run was stopped
after the routing checks, once the crossing check had failed on the
synchronizers' duplicate second stage (commit edfbaeb removed it). Run 11
took commit 5ebf3ed through every stage and the whole sign-off
(record "Second full pass and whole sign-off"). The flow's own final
reading was far worse than sign-off's in run 10 (-206.1 against -40.4 ps at
SS). The flow loads both corners in one session, which is known to mix the
divided clocks' latency, but that cause of the gap was not confirmed. Overflow is 0 in every run; run 11's
global route left 117 gcell edges over the reduced capacity, all with free
tracks.

Runs 12 to 18 are the closure runs of record "Closure runs 12 to 18". From
run 13 on, the layout tool times by the Liberty tables alone, as sign-off
does. Its figures before that carried a crosstalk-aware margin, which is why
run 12's flow read -241.1 ps where sign-off read -144.3 ps, and why the
placement figures of runs 1 to 12 lie far below those of runs 13 to 16. Run 14 is its second start; the first was
stopped in its clock tree stage. Sign-off judged runs 12 to 17 by single
checks, not by a whole run. Run 17 took its placement from run 16, which
the same netlist and scripts rebuild unchanged, and run 18 took run 17's
routed database, which its commit rebuilds unchanged up to the ECO stage;
the whole ``make signoff`` of record "Final sign-off run" rebuilt run 18
from synthesis on and read the same figures at every stage.

The trial netlist's checkpoint of a placed WNS of about -33 ps was missed by
runs 1 to 12, at best -222.5 ps (run 10), with the crosstalk-aware margin in
the reading. With the table-only reading the placement of runs 13 to 18 read
-17.3 ps, and routed setup passed sign-off in runs 16 and 18 (run 17 missed
it by 5.1 ps), so the checkpoint is no longer listed as open.

Runs 19 to 22 are the clock plan runs of record "Clock plan: core_clk skew
and the crossings". Run 19 took commit b4317aa's RTL through the clock tree
stage's new crossing trims in three variants, of which the table gives the
last, and run 20 took the same database on through the routed clock trim.
Run 21 took the changed RTL of commit 8d9972c with the early-leaf band of 10
ps; its rows are the version with the trim of flavours alone. Run 22 is
commit 6711339, whose whole ``make signoff`` on a clean checkout rebuilt it
from synthesis on and read the same figures at every stage (record "Final
sign-off run", release 1.2). The flow's final reading of run 22 (+1.8 ps)
lies below sign-off's (+5.4 ps), where run 21's (+9.0 ps) lay above it
(-0.5 ps), both on div_sync into the divider flops. Their cell count is
sign-off's count of synthesized cells, 84,823 with 84,715 logic cells.

Runs 23 and 24 are release 1.3, the destination enable register added by
ECO to run 22's routed database (record "ECO run: destination enable
(release 1.3)"), which ``make base`` rebuilt from commit 6711339 byte for
byte. Run 23 gathers the trials of that record's section 4 with scripts
before commit 5aa1a9c (marked 5aa1a9c-). Its placed row has the mask
gates in size x2 and all 16 new registers on the nearest leaf; the routed
and repaired rows have the x4 gates and the nearest leaves, four registers
each, and hold repair at a 5 ps margin, whose clock check then failed
(cfg_clk skew 64.6 ps, crossing skew 63.2 ps at SS). Run 24 is the release layout, whose whole ``make signoff``
on a clean checkout of commit 3fe4ba4 rebuilt the base and the ECO and read
the same figures at every stage. Its cell count is sign-off's count of the
new RTL's synthesized cells; the ECO adds 118 cells to the base's layout.
The placed rows read every net with the global router's estimate, and the
routed rows extracted wires. Overflow is not read in an ECO, whose router
works only on the touched nets.

Runs 25 and 26 are release 1.4, the spare-cell islands added to run 24's
routed database, which the release 1.3 stages rebuilt byte for byte
(record "Spare-cell islands (release 1.4)"). Run 25 gathers the trials of
that record's section 4: commit 3567694 legalized the spare flops with the
other cells and let the router move any wire, and cad8b4b- placed the
flops clear of M2 wires without holding the clock nets. Run 26 is the
release layout, whose whole ``make signoff`` on a clean checkout of commit
cad8b4b rebuilt releases 1.2 and 1.3 and the islands and read the same
figures at every stage. The placed rows read release 1.3's extracted
wires, since the islands change no net of the base.

Runs 27 and 28 are release 1.5, FAULT_INFO's overflow bit made in metal
alone on run 26's final database (record "Metal-only change: FAULT_INFO
overflow (1.5)"). Run 27 gathers the trials of that record's section 4 on
run 26's build, with the working tree after commit 94b1cd0: the flop on the
leaf itself, behind the island's BUFx4, and behind two inverters, whose
clock check failed, passed with the flop as the latest core_clk register,
and passed. Run 28 is the release layout, whose whole ``make signoff`` on a
clean checkout of commit 34fe7a0 rebuilt releases 1.2 to 1.4, the
final database byte for byte that of run 26, and the metal stage. Its cell
count is sign-off's count of the patched RTL's synthesized cells; the metal
stage adds no cell.

Runs 29 to 34 are release 1.6, the layout built again from the RTL, which
now holds every change of releases 1.3 to 1.5 and the three mends of the
translation unit (record "Release 1.6: translation unit mends and a new
layout"). Runs 29 to 32 are trials, each from synthesis with the working
tree after the commit named: run 29 with the flow as release 1.4 left it,
run 30 with the crossing partners held near their own clock, run 31 with
core_clk and xlat_clk aimed above their targets, and run 32 with core_clk
aimed at its target again and a crossing reach of 46 ps. Their spare routes
left the same two markers at one spare flop, which commit 516a114 mends.
Sign-off's slack check read run 31 at -3.3 ps of setup and run 32 at +8.4
ps, whose limit check found 13 scan enable pins over the slew limit.
Run 33 gathers two whole ``make signoff`` runs that were stopped before
sign-off: on commit edc97d1 once its eco stage was seen to leave the scan
enable tree as run 32 had, and on commit 516a114 for the same reason. Run 34
is the release layout, whose whole ``make signoff`` ran on a clean checkout
of commit 9775f03; sign-off read +8.4 ps of setup and +10.5 ps of hold.
Overflow is global routing's count of gcell edges over their full
capacity. The cell column of runs 29 to 34 counts the synthesized netlist's
instances, the 35 macros included.

