Top placement: output paths, spine height and setup repair
==========================================================

Runs top-1 to top-4 in ``runs.csv`` place the synthesized ``hpu`` with the
partition's placed abstract and slow timing view, at 293.760 x 252.450 um.
Figures are at the slow corner with the constraints' derates and uncertainty,
on ideal clocks.

Outline
-------

The synthesized top has about 41,000 cells (10,940 flops), against about
17,000 in the plan, and 7,100 um2 of cells once the flops are counted as scan
flops. A 45 um spine would be full before any buffer is placed, so the floorplan
stage sizes the spine from the cell area instead (``doc/floorplan.rst``).
Two rows of register files at each end then set the spine at 60.75 um and the
die at 252.45 um high, 22 um over the planned 230 um. The cell count is also
over the 34,000 that the top's limits allow; that is a matter for the RTL and
is reported there.

Failing paths
-------------

Top-1 missed by 480.7 ps (TNS -37.5 ns) on the result outputs. The outputs
were not driven from flops: a select register of the skid buffer fanned out to
all 467 result bits through a tree of buffers and a mux level, against the
395 ps that the 520 ps output delay leaves::

  u_output.shown_valid/QN                                    79.9   79.9
  ... 14 buffers (rebuffer, max_length, load_slew)                 674.1
  _43064_/Y        (AO32x1, 16.7 fF)                        117.1  791.2
  out_probe_row[9]                                                 875.7
  output external delay                                     -520.0
  slack (VIOLATED)                                                -480.7

The register port crossing, bounded at 943 ps by ``set_max_delay``, missed by
163 ps from ``u_regport.request_address`` through the read multiplexer into
``u_regs.acknowledge_data``. Top-2 (the same netlist with a newer partition
view) placed differently and missed by 367 ps, worst on the 32-bit probe
counter in ``u_regs``, whose bits were spread along the spine (five slew
buffers in one path). Both runs left overflow in the congestion estimate (93
and 122 gcell edges), at the mouths of the central channel.

Diagnosis and fix
-----------------

The counter and crossing paths lose their time in weak drivers and long wires
that a setup repair can mend. The output path also needs a change in the RTL.
Two changes followed:

- Setup repair at placement (``repair_timing -setup``), as in the partition.
  Top-3 reached -6.5 ps, the output path rebuilt to 401 ps, and the overflow
  went to zero.
- The next netlist (top-4) came with a reworked ``hpu_output``: the outputs
  are now picked from a two-slot ring by ``u_output.head`` and the taken flag
  (``slot_result[head ^ taken]``), still a select that fans out to all 467
  result bits, but one gate level shorter.

=======  =========  ==========  ========  ========  =======  ======  ===========
run      WNS (ps)   TNS (ps)    slack     overflow  cells    area    utilization
=======  =========  ==========  ========  ========  =======  ======  ===========
top-1    -480.7     -37,470.2   -480.7    93        60,052   8,893   58.9%
top-2    -367.3     -27,023.7   -367.3    122       59,815   8,875   58.7%
top-3    -6.5       -6.5        -6.5      0         60,127   9,006   59.6%
top-4    0.0        0.0         +38.7     0         61,165   9,179   60.7%
top-5    0.0        0.0         +7.5      0         60,741   9,138   60.5%
=======  =========  ==========  ========  ========  =======  ======  ===========

In top-4 the worst paths are still the result outputs (+38.7 ps from
``u_output.head``, 356 ps of the 395 ps allowed), then the probe counter
(+43.7 ps). Top-5 is the next netlist of the same RTL structure, with a reset
on ``u_output.head``, and its outputs keep only 7.5 ps. The outputs are still
not driven straight from flops, so the margin moves from run to run and the
clock tree's skew at the east end will come off it. Placement adds
about 20,000 buffers to the 41,000 cells of the netlist, most of them on the
long nets along the spine.

Not checked
-----------

The partition enters as its placed abstract and a timing model without a clock
tree, so paths inside it are not in these figures, and the top sees none of
its clock latency. Clock trees, routing, the fast corner and the other modes
have not been run. The register files have a typical view only, so paths
through them are estimates.

Congestion over the register-file rows
--------------------------------------

The review asked for the congestion map over the spine's register-file rows
at the first top placement (R10). We took it on run top-6, the first
placement of the current netlist (11,054 scan flops, 61,089 cells,
321.408 x 252.450 um) with the partition's placed views of 06:31, by a
global route of the placed DEF in OpenROAD
(``scripts/congestion_image.tcl``, picture ``hpu_place_congestion.png``).
The figures below count only the gcells outside the register files and their
1 um halos, since the map shows a macro as full.

===========================  ===========  ======  ======  ======  ==========
area of the spine            free gcells  mean    p90     p99     at 100%
===========================  ===========  ======  ======  ======  ==========
key queue rows, west         5,812        39.9%   61.1%   83.3%   1
reorder queue rows, east     6,020        42.4%   62.2%   86.1%   1
lanes, middle of the spine   31,694       59.5%   77.8%   88.9%   5
===========================  ===========  ======  ======  ======  ==========

With the bus pins on the inner part of each partition's spine edge, the queue
rows are the quietest part of the spine. The crowding lies at the two mouths
of the central channel, where the bus pins of all four partitions, the slow
pins and the clock trunk meet; the router's estimate at placement put its
tightest gcell there at 137% of what detailed routing can fill, with no
overflow. The pin placement of R10 therefore stands.

Placement on the frozen RTL (top-11)
------------------------------------

Runs top-6 to top-10 were built from a top netlist synthesized before the
TAP reset synchronizer and the MBIST done fix (commit fa030b0). Run top-11
synthesizes the frozen RTL again (40,993 cells, 11,054 scan flops) and
places it with the same floorplan as top-10 (12.096 um central channel) and
the partition's views of run part-9. Only the TAP and the MBIST controller
changed, and the placement figures moved little.

======  =========  ==========  =======  ========  ===========  ======
run     cells      setup (ps)  TNS      hold      utilization  SLVT
======  =========  ==========  =======  ========  ===========  ======
top-10  73,643     -2.4        -2.4     +2.7      (final)
top-11  61,434     +34.8       0        -6.4      53.1%        9.4%
======  =========  ==========  =======  ========  ===========  ======

The top-11 figures are at placement with ideal clocks at the slow corner.
Hold is repaired after the clock tree. Top-11 has not yet been taken
through the clock tree and routing: the routed top of run top-10 is the
older netlist.
