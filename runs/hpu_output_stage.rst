Output stage from flops
=======================

The result ports of the top are now driven by an output register, with a skid
register behind it, and ``tdo`` by one flop. This is an RTL change after the
freeze (commit 660173d). Layout top-23 is built from it (section Layout).

Cause
-----

The flat timing check on the final layouts of part-9 and top-18, with
sign-off's SS parasitics, missed setup by 7.0 ps (TNS -77.6 ps) on a result
output (record Own checks, section Final layouts, runs part-9 and top-18)::

  u_output.shown_valid  ->  out_probe_row[83]     slack -7.0 ps

The output budget leaves 395 ps from the clock to the port. The two-slot ring
of ``hpu_output`` picked the port word with ``show = head ^ taken``, where
``taken`` came from ``ready_q && shown_valid``. That select fanned out to all
465 result bits and ``out_valid`` through a buffer tree and a multiplexer
level in front of the ports, so the margin of the result outputs depended on
how the placer spread that tree. The result outputs were the worst paths of
top-4 (+38.7 ps) and top-5 (+7.5 ps), and of top-1, which missed on them
(record Top placement).

We checked the other outputs the same way. ``in_ready`` leaves a flop in
``hpu_input`` (on the early reset), and ``rp_ready`` and ``rp_rdata`` leave
flops in ``hpu_regport``. ``tdo`` was the AND of two falling-edge flops of
``hpu_tap``, the enable and the data bit, so it had a gate behind its flops.
Its budget is large, but it broke the rule that every output leaves a flop.

Change
------

``hpu_output`` now has these registers in place of the two slots:

- The output register (465 bits) and ``out_valid`` drive the ports directly.
  The register loads when it is empty or its word is taken, from the skid
  register if that holds a word, else from the reorder read data.
- The skid register loads the read data only when a word is pushed while the
  output word is held. The read stage sees only ``skid_valid``, a flop, so
  the reorder read never waits on ``out_ready``.
- ``skid_select`` is a copy of ``skid_valid`` that drives only the 465-bit
  select. Without it, the first synthesis put the select's buffer tree in
  front of ``unit_idle`` (+0.2 ps in the layout estimate).
- ``delivered`` marks a transfer, so ``event_vector`` keeps its timing.

``out_ready`` is used in the same cycle, by the two clock gate enables and
the four handshake flops only. It cannot stay on one flop, as the interface
note still states (Villanelle-HPU interface, section Top ports): with a flop
at every output, a transfer at one edge must load the next word at that same
edge. The stage holds three words as before (output, skid and read stage,
against two slots and the read stage), and a word is pushed under the same
condition, fewer than two words held after the last transfer. One internal
timing moves: ``unit_idle`` rises one cycle earlier after the last transfer
of a drain, because the slot valid bits used to clear one edge after their
transfer.

We compared the two versions of ``hpu_output`` side by side in the simulator,
fed with the same random inputs (random ``out_ready`` at changing rates,
lane writes near the completion pointer, a core reset about every 3,000
cycles). Over 2,000,000 cycles with 1,062,193 transfers and 726,213 stalled
cycles, ``out_valid``, the result word while it is valid, the read enable,
address and pointers, the completion pointer and ``event_vector`` never
differed. ``unit_idle`` differed in 6,145 cycles, as described. A copy with
the skid select removed gave 77,639 mismatches in 200,000 cycles. This is a
simulation, not a proof, and its testbench is not kept in the repository,
because it needs the old RTL beside the new.

``tdo`` is now one falling-edge flop with the TAP's asynchronous reset. It
takes the instruction bit in Shift-IR, the data bit in Shift-DR and 0
otherwise, which is what the AND gave.

Three assertions cover the new registers: the skid register holds a word
only behind a held output word, ``skid_select`` follows ``skid_valid``, and a
held word stays on the port until it is taken. They are written as
implications, because the four-state reset check first failed on an
equality that was unknown before the first reset.

Results
-------

Both netlists come from the top's synthesis as CI runs it (partition as a
black box, ``make synth-hpu TOP_SYNTH_VIEWS=``), the first from the RTL of
commit 0f72a3a and the second from 660173d. The timing report is the
synthesis report before repair, on ideal clocks, with 60 ps kept at each clock
gate for its earlier clock. The layout estimate is synthesis's own estimate
of the placed design.

========================================  ============================  ============================
figure                                    before (0f72a3a)              after (660173d)
========================================  ============================  ============================
cells, registers                          40,480, 11,121                41,450, 11,119
cell area                                 9,994.8 um2                   10,028.4 um2
worst result output, layout estimate      +5.1 ps (``out_valid``)       +174.8 ps (``out_valid``)
worst result output, timing report        +53.2 ps                      +232.8 ps (``out_valid``)
                                          (``out_build_row[150]``)
``out_probe_row[83]``, timing report      +80.9 ps                      +276.7 ps
worst path from ``out_ready``             +334.2 ps (``ready_q``)       +250.8 ps (skid clock gate)
reorder read data into the port word      +103.1 ps (slots)             -2.3 ps (output register)
``core_clk`` miss, layout estimate         14 ps                         10 ps
output bits not driven by a flop          467 of 533                    0 of 533
========================================  ============================  ============================

The 970 added cells are mostly an inverter behind each output flop. The
kit's flops have only an inverted output, and the old select cell took the
inversion. The port driver query (``scripts/port_drivers.py``) lists
``out_valid`` and each result bit behind an ``AO22x1`` or ``OAI22x1`` of the
select before the change, and ``tdo`` behind a ``NOR2x1``. After the change
every one of them is a flop followed by one ``INVx1``::

  ok   out_valid          flop  DFFHQNx1_ASAP7_75t_R u_output.out_valid$_DFF_P_ through INVx1_ASAP7_75t_R
  ok   out_probe_row[83]  flop  DFFHQNx1_ASAP7_75t_R u_output.output_result[275]$_DFF_P_ through INVx1_ASAP7_75t_R
  ok   tdo                flop  DFFASRHQNx1_ASAP7_75t_R u_tap.tdo$_DFF_NN0_ through INVx1_ASAP7_75t_R

The ``scan_out`` ports are tied low in both synthesized netlists, as the RTL
drives them before the chains are stitched, and the query was told to allow
that. On the landed final netlists of both levels (top written at 15:01 and
partition at 16:39 on 2026-12-20, read from ``build/``) the query finds all
32 ``scan_out`` bits behind a chain flop, through the partitions for chains
0 to 15, and the same 467 misses as the old synthesized netlist. That run was
made without the allowance.

Port budget of ``out_ready``
----------------------------

``out_ready`` arrives 520 ps into the cycle, which leaves 395 ps with the
setup uncertainty. Its longest path goes through two gates to the enable of
the skid register's clock gate::

  out_ready (port)                         525.6
  NOR2x1_ASAP7_75t_R                 31.6  557.2
  AND3x1_ASAP7_75t_R                 45.4  602.6  u_skid_gate.u_cell/ENA
  required                                 853.4
  slack                                    250.8

The output register's gate enable has +294.5 ps, ``skid_valid`` and
``skid_select`` +274.4 ps, ``out_valid`` +283.8 ps and ``delivered``
+318.4 ps. A layout must still add the port buffer and the wire from the
east edge, and the gate sees its clock earlier than its 465 flops do. The
margin above the 60 ps already kept for that is about 250 ps.

Weakness
--------

The select now sits between the fan-back and the output register, so the
path from the reorder queues' read data into the port word is one gate
longer. Before repair it has -2.3 ps against +103.1 ps into the old slots::

  u_reorder_queue[1].u_macro/rdata_out[33]      239.8
  OR3x1, OR2x2 (42 loads)                        420.5
  INVx1 (43 loads, 477 ps slew)                  711.9
  OA331x1                                        840.4
  AO32x1 (fan-back end and select)               887.3  output_result[30]/D
  required                                       885.0
  slack                                           -2.3

Most of the time is spent in the unbuffered 43-load net, which repair sizes.
Two earlier syntheses of the change gave -2.2 and +8.1 ps here. The layout
estimate does not list this path among its worst, which are the TAP reset
(-5.9 ps) and key queue reads into lane entries (-5.2 to -4.9 ps), but the
next top layout should be checked for it first.

Checks
------

============================================  ==========================  ======================================
check                                         result                      log or run folder
============================================  ==========================  ======================================
sign-off lock, design, bench, coverage (top)  PASS (lock N/A, no lock     ``build/signoff/rtl_bench``
                                              file in the working copy)
bench figures                                 5.752 probes a cycle,
                                              latency 13, hop 7
coverage (top)                                lines 964 of 964,
                                              branches 429 of 429
sign-off lock, design, bench, coverage        PASS (lock N/A)             ``build/signoff/rtl_bench_part``
(partition, unchanged RTL)
four-state reset check, RTL                   PASS, 16 outputs known      ``build/checks_rtl/reset_x/rtl.log``
equivalence, synthesized top against RTL      EQUIVALENT (exit 0)         ``build/hpu/equiv.log``
port driver query, new netlist                PASS, 533 of 533
port driver query, old netlist                FAIL, 467 of 533
sign-off mutants (top)                        PASS, 29 of 30 and 18 of    ``build/signoff/rtl_mutants``
                                              20, as before
============================================  ==========================  ======================================

The mutant draw changed with the text of ``hpu_output``. It put two mutants
there, ``push`` stuck at 1 in the ``out_valid`` logic (``hpu_output.sv:214``,
caught by ``+test=latency``) and ``complete_pointer != write_pointer`` stuck
at 0 (``hpu_output.sv:101``, caught by ``+test=latency``), so no mutant of
``hpu_output`` survives. The three survivors are those of the record Mutant
survivors: ``hpu_mode_ctrl.sv:83``, ``hpu_bank.sv:156`` (``!blocked``) and
``hpu_lane_pick.sv:41``. One mutant of each draw was proved equivalent. A
first mutant run ended without a verdict after about 13 minutes, for a
reason we did not find, and was started again.

The four-state reset check failed once on the first version of the
assertions (``hpu_output.sv:237``, an equality of two flops before reset),
although every output was known. The assertions were rewritten before any of
the runs above.

Not run
-------

- Sign-off's ``equiv``, ``rtl`` and ``structure`` checks need the top's final
  DEF (``error run: files.def: there is no file build/hpu/final/hpu.def``),
  so they wait for a layout of this RTL. The equivalence check of the
  synthesized netlist against the RTL stands in for the first two until
  then.
- Flat timing, the clock tree figures, the netlist reset check and the scan
  shift check need new layouts of the top. The partition's layout part-9 is
  unaffected, since its RTL did not change.
- No gate-level simulation of the new netlist was run.

Layout
------

Top-23 (with part-10) is the first layout of this RTL. Flat timing with
sign-off's parasitics passes setup at +27.7 ps and hold at +8.0 ps, and the
result outputs are no longer among its worst paths. The top's hand-off view
gives the result outputs +140.7 ps of setup against their budget (+65.5 ps
on top-18), and ``make own-port-drivers`` finds all 533 output bits behind
flops. The top's whole sign-off run passes (``runs/hpu_signoff.rst``), with
the worst setup path into a reorder queue's write data, not at an output.

