MBIST through the TAP on the final netlists
===========================================

Layouts part-15 and top-30
--------------------------

``make mbist-netlist`` on the final netlists of top-30 and part-15 in the
project's working tree at commit f26b311, with the top's SDF from the SS and
FF parasitics of top-30's record run, ended ``mbist netlist: 9 passed, 0
failed, 885 s`` on a loaded machine. Each of the clean, bank-fault and
queue-fault runs read back the fail map that it expected (``00000000``,
``00000200``, ``20000000``), without delays and with the SDF of both
corners. With delays all 146,535 cells were annotated, and no timing check
failed after 195.2 ns, when the resets are released.

Layouts part-14 and top-29
--------------------------

``make mbist-netlist`` on the final netlists of top-29 and part-14 in the
project's working tree at commit 6fda961, with the top's SDF from the SS
and FF parasitics of top-29's record run, ended ``mbist netlist: 9 passed,
0 failed, 832 s``. Each of the clean, bank-fault and queue-fault runs read
back the fail map that it expected, without delays and with the SDF of both
corners, and the runs with SDF had no timing-check violation after the
resets. An earlier run on top-29 before its test mode hold repair (eco
stage, ``flow/hpu/eco_test.tcl``) had also passed 9 of 9.

Layouts part-13 and top-28-eco1
-------------------------------

``make mbist-netlist-eco`` on the ECO netlist of release 1.3 and part-13,
with the top's SDF from the SS and FF parasitics of the ECO's sign-off run
(``build/signoff/hpu-eco/parasitics``), ended ``mbist netlist: 6 passed, 3
failed, 671 s``. Every run read back the fail map that it expected,
without delays and with the SDF of both corners. The three runs with the
slow SDF each failed the timing check on one violation after the resets,
at the same place::

  97911575  mbist_tap_tb.dut.u_reorder_queue[1].u_macro  fakeregfile_64x64  $hold  97911390  97911575  500  315

An input of reorder queue 1 changes 185 ps after its clock edge, inside
the model's 500 ps window. The check does not name the pin, and we did not
trace it. The queue's only new driver is the XOR2 of bit 57, whose path
from the failure flag and the test enable is longer than the cycle at the
slow corner (``runs/eco_hpu.rst``), so we take the violation to be that
path. Release 1.2's netlist passed the same runs. The runs with the fast
SDF passed their timing checks.

Layouts part-13 and top-28
--------------------------

``make mbist-netlist`` on the final netlists of top-28 and part-13, in a
clean clone of commit 3697c27 after its ``make signoff``, with the top's
SDF from the SS and FF parasitics of that build's top-28 sign-off run,
ended ``mbist netlist: 9 passed, 0 failed, 945 s`` on a loaded machine.
Every run read back the fail map that it expected (``00000000``,
``00000200``, ``20000000``), and with delays all 146,652 cells were
annotated and no timing check failed after 195.2 ns, when the resets are
released, at either corner.

Layouts part-12 and top-26
--------------------------

``make mbist-netlist`` on the final netlists of top-26 and part-12, with
the top's SDF from the SS and FF parasitics of the release run's top-26
sign-off, ended ``mbist netlist: 9 passed, 0 failed, 443 s``. Every run read
back the fail map that it expected (``00000000``, ``00000200``,
``20000000``), and with delays all 145,001 cells were annotated and no
timing check failed after 195.2 ns, when the resets are released, at either
corner.

Layouts part-11 and top-25
--------------------------

``make mbist-netlist`` on the final netlists of top-25 and part-11, with
the top's SDF from sign-off's SS and FF parasitics of top-25 (its record
run), ended ``mbist netlist: 9 passed, 0 failed, 656 s``. Every run read
back the fail map that it expected (``00000000``, ``00000200``,
``20000000``), and with delays all 157,325 cells were annotated and no
timing check failed after 195.2 ns, when the resets are released, at either
corner. The spare cells are in both netlists with their inputs tied.

Layouts part-10 and top-23
--------------------------

``make mbist-netlist`` on the final netlists of top-23 and part-10, the SDF
of the top written from sign-off's SS and FF parasitics of top-23 and of the
partition from its own extraction, ended ``mbist netlist: 9 passed, 0 failed,
472 s``. Every run read back the fail map that it expected (``00000000``
clean, ``00000200`` with the bank bit stuck, ``20000000`` with the register
file bit stuck), and with delays all 167,504 cells were annotated and no
timing check failed after the resets were released, at either corner. The
top's netlist of top-23 has the output register and the copied BIST
controls; the runs below are of the earlier pair.

Layouts part-9 and top-18
-------------------------

We simulated the top's final netlist of layout top-18 together with four
copies of the partition's final netlist of layout part-9 and the behavioural
memory models, driven at the top's ports only. The testbench
``tests/mbist_tap_tb.sv`` follows the interface note (sections Test access
port and MBIST) and the plan (section Test and modes). It resets every domain,
reads ``IDCODE`` after a reset by ``trst_n`` and again after five ``tms``
ones, checks ``BYPASS`` as a one-cycle delay with a 32-bit pattern, and then
starts a memory BIST run with an Update-DR of ``MBIST_CTRL``. It polls
``MBIST_STATUS`` until busy falls and compares done and the fail map
exactly. The run is made three times: clean, with one bit of one bank
stuck, and with one bit of one register file stuck. The clocks run at
943 ps (``core_clk``), 5 ns (``reg_clk``) and 20 ns (``tck``).

``make mbist-netlist`` runs the nine simulations (three faults, each without
delays and with the SDF delays of the slow and of the fast corner) and fails
if any of them does. It is not part of CI or of the own checks.

Inputs
------

The final folders were replaced by a new partition run while this work went
on, so the runs below read copies taken beforehand, given to make as
``MBIST_TOP_NETLIST``, ``MBIST_PART_NETLIST``, ``MBIST_TOP_SPEF`` and
``MBIST_PART_SPEF``.

==================================  ==========  ===================  =============================================
file                                layout      SHA-256 (first 12)   origin
==================================  ==========  ===================  =============================================
top netlist ``hpu.v``               top-18      ``789a076a10a5``     ``build/hpu/final``
partition netlist ``hpu_part.v``    part-9      ``2c28b3f8901d``     ``build/hpu_part/final``
top parasitics                      top-18                           sign-off's whole run of top-18, ``SS.spef``
partition parasitics                part-9                           sign-off's whole run of part-9, ``SS.spef``
==================================  ==========  ===================  =============================================

Sign-off's SS, FF and TT parasitic files are the same, so the SS file
serves both corners. In each SDF session 113 drivers had no parasitics, all of them tie
cells or drivers without loads, and the session stops on any other.

As in the netlist checks, the simulated copies take the RVT cell of every
LVT and SLVT cell, because the kit models RVT cells only, and leave out taps,
fill and decaps.

Delays
------

The simulator annotates SDF, so both corners were run with delays.
``scripts/netlist_sdf.tcl`` links the top with its four partitions in the
router, reads the functional constraints (which hold ``test_mode`` and
``scan_en`` at 0) and the parasitics, propagates the clocks and writes one
SDF file for the corner. The banks get the 10% derate of the partition's
constraints, because their view is typical only. The slow corner is
annotated with the late delays and the fast corner with the early ones.

Two fixes are made to the file before it is read. The router escapes the
divider between a partition instance and its cells (``u_part0\/_20326_``),
and with it left in only 65,304 of 166,232 cells were annotated, so every
escaped slash is turned back into a divider (no netlist name holds a slash).
The cell types are renamed to RVT to match the simulated copy. The router
also leaves out 742 arcs from one output of a full adder to another (``CON``
to ``SN``), which a cell model cannot hold. The adders' inputs keep their
own paths to ``SN``.

Timing checks are written to a report and do not disturb the flops.
``tools/`` holds the judge of each timed run: every cell, path and check of
the SDF must be annotated, and no timing check may fail after the resets are
released. A violation at the first flop of a synchronizer would be listed
and allowed, but none occurred.

The SDF sessions give the worst slacks that the annotated delays carry:

==========  ==================================  ======================================
corner      setup                               hold
==========  ==================================  ======================================
slow        -11.8 ps, ``out_probe_row[83]``     +6.8 ps
fast        +170.3 ps                           +1.8 ps, ``SI`` of a lane entry flop
==========  ==================================  ======================================

The setup miss is at the output budget of ``out_probe_row[83]``, the
endpoint of the flat timing check's worst path (-7.0 ps in the own checks'
record). The simulation does not see it, because no timing check sits at an
output port.

Results
-------

Every run passed. The fail maps are exactly those expected, with one bit set
for a faulty memory and all others clear.

=================  ============  =============  ==================  ==================
run                fault site    map expected   no delays           slow and fast SDF
=================  ============  =============  ==================  ==================
clean              none          ``00000000``   PASS, 190 checks    PASS, PASS
bank fault         see below     ``00000200``   PASS, 191 checks    PASS, PASS
queue fault        see below     ``20000000``   PASS, 191 checks    PASS, PASS
=================  ============  =============  ==================  ==================

The bank fault holds bit 77 of word 200 of bank 1 of ``u_part2`` at 1 (map
bit 9). The queue fault holds bit 12 of word 41 of the reorder queue of lane
5 at 0 (map bit 29). Both are a ``force`` on the model's array through its
hierarchical name, chosen by ``+fault=bank`` or ``+fault=queue``. The models
are not edited.

Lines from the slow-corner bank run (``build/mbist_netlist/runs/slow-bank.log``)::

  resets released at 195.201 ns
  core_clk period 943.0 ps
  IDCODE after the power-up trst_n: 1a5ea0f3
  IDCODE after a trst_n pulse: 1a5ea0f3
  BYPASS: 32 bits delayed by one cycle
  IDCODE after five tms ones: 1a5ea0f3
  MBIST bank fault: done 1, fail map 00000200 after 5 polls, 5.70 us
  MBIST TAP PASS: bank fault run, fail map 00000200 as expected, 191 checks

and from the judge of the same run::

  annotation: 166232/166232 cells, 2872491 paths, 509068 wires, 1307712 timing checks
  timing checks: 1399 violations before 195.201 ns, 0 exempt, 0 after

The violations before the release of the resets fall between 0.81 and
1.02 ns, at the first ``core_clk`` edges, while every flop is still unknown
and the resets are only beginning to fall. The fast corner shows none.

The whole target took 9 minutes 35 seconds on one core
(``build/mbist_netlist/mbist-netlist.log``). Writing the two SDF files took
about 30 seconds each, a run without delays about 20 seconds and a run with
delays 65 to 80 seconds. A first run adds about 2 minutes to make the
simulated copies of the netlists.

RTL
---

``make mbist-rtl`` runs the same testbench on the RTL with the cell and
memory models, to tell a testbench fault from a netlist fault. All three runs
pass on the RTL of commit a3337cb, from which both netlists were synthesized
(``build/mbist_netlist/mbist-rtl-a3337cb.log``), and on the later RTL of
commit 0cb6397 (``build/mbist_netlist/mbist-rtl.log``).

Bad inputs
----------

``make mbist-netlist-bad`` makes each kind of run fail once. All three
failed for the expected reason::

  seen to fail, every_bank: MISMATCH at 10630.000 ns: fail map 0000ffff, expected 00000000
  seen to fail, overclocked: FAIL timing of the none run, slow SDF: 47763 timing-check violations after 195.300 ns
  seen to fail, escaped_sdf: FAIL timing of the none run, slow SDF: 65304 of 166232 cells matched, ...

The first is a clean run on the RTL with the memory model's own fault
plusarg set in every bank, the second a slow-corner run at a ``core_clk``
period of 700 ps, and the third a slow-corner run with the escaped dividers
put back into the SDF. The log is ``build/mbist_netlist/mbist-netlist-bad.log``.

Not simulated
-------------

- Timing at the typical corner, and the port paths against their budgets.
- The scan chains. ``test_mode`` and ``scan_en`` stay at 0 and
  ``scan_in`` at 0, and the own scan checks shift the chains separately.
- The ``reg_clk`` domain beyond its reset. The register port stays idle, so
  ``STATUS``, ``MBIST_DONE`` and ``MBIST_FAIL_MAP`` were not read there.
- Traffic. No vector is offered, so the drain before a run, a run held by
  ``out_ready`` and the results around it were not exercised.
- A start cancelled by Test-Logic-Reset, a start during a table clear or a
  run, and a core reset during a run.
- Pause-IR and Pause-DR, ``IDCODE`` loaded through the instruction register
  (it was only selected by the resets), and the unlisted codes that select
  ``BYPASS``.
- Faults in the key queues and in more than one memory at once, faults that
  depend on neighbouring cells, and faults at other words and bits.
- The crossings at other clock phases. Each run has the same fixed phases of
  the three clocks, so a synchronizer never saw a violation.
