Timing exceptions of the top
============================

We ran ``make own-exceptions`` on the final netlist of layout top-18, the
layout of the top's second whole sign-off run, with the partition's slow view
that sign-off read for it. One session for each of the ``func``, ``shift``
and ``mbist`` constraints and the layout's own ``hpu_flow.sdc`` took 9 s in
all on one core. The check fails. The three hold false paths of shift mode
remove hold at 47 D pins of scan flops, so their reason does not hold.

Exceptions
----------

Endpoints are counted once for each mode, in the order func, shift, mbist
and flow, with a dash where the mode does not read the line.

.. list-table::
   :header-rows: 1
   :widths: 17 21 14 24 24

   * - Line
     - Exception
     - Endpoints
     - Reason, in short
     - Proof
   * - ``hpu_ports.sdc:59``
     - ``set_max_delay`` from ``core_rst_n``
     - 2 / 538 / 2 / 2
     - released through the core reset synchronizer
     - asynchronous clears only; in shift the test procedure (not checked)
   * - ``hpu_ports.sdc:61``
     - hold false path from ``core_rst_n``
     - 2 / 538 / 2 / 2
     - the synchronizer owns the release
     - as above
   * - ``hpu_ports.sdc:63``
     - ``set_max_delay`` from ``reg_rst_n``
     - 2 / 40 / 2 / 2
     - released through the register clock's synchronizer
     - asynchronous clears only; in shift the test procedure (not checked)
   * - ``hpu_ports.sdc:65``
     - hold false path from ``reg_rst_n``
     - 2 / 40 / 2 / 2
     - the synchronizer owns the release
     - as above
   * - ``hpu_ports.sdc:67``
     - ``set_max_delay`` from ``trst_n``
     - 2 / 12 / 2 / 2
     - the TAP's asynchronous reset
     - asynchronous clears only
   * - ``hpu_ports.sdc:69``
     - hold false path from ``trst_n``
     - 2 / 12 / 2 / 2
     - the TAP is not clocked at release
     - asynchronous clears only
   * - ``hpu_crossings.sdc:7``, ``:9``
     - 943 ps bound and hold false path, ``reg_clk`` to ``core_clk``
     - 13 / – / 13 / 13
     - register port requests and held data
     - asynchronous clocks, sign-off's crossing check
   * - ``hpu_crossings.sdc:12``, ``:14``
     - the same, ``core_clk`` to ``reg_clk``
     - 35 / – / 35 / 35
     - acknowledge, read data, core reset state
     - asynchronous clocks, sign-off's crossing check
   * - ``hpu_crossings.sdc:17``, ``:19``
     - the same, ``tck`` to ``core_clk``
     - 1 / – / 1 / 1
     - MBIST start request
     - asynchronous clocks, sign-off's crossing check
   * - ``hpu_crossings.sdc:22``, ``:24``
     - the same, ``core_clk`` to ``tck``
     - 37 / – / 37 / 37
     - MBIST status and fail map, core reset state
     - asynchronous clocks, sign-off's crossing check
   * - ``hpu_shift.sdc:36``
     - hold false path, ``tck_register`` to ``tck_core`` and ``tck``
     - – / 13 / – / –
     - the crossings carry nothing that shift uses
     - scan chains: **miss**, 13 D pins of scan flops
   * - ``hpu_shift.sdc:37``
     - hold false path, ``tck_core`` to ``tck_register`` and ``tck``
     - – / 68 / – / –
     - as above
     - scan chains: **miss**, 33 D pins of scan flops; 35 TAP flops are off
       the chains
   * - ``hpu_shift.sdc:38``
     - hold false path, ``tck`` to ``tck_core`` and ``tck_register``
     - – / 1 / – / –
     - as above
     - scan chains: **miss**, 1 D pin of a scan flop
   * - ``hpu_flow.sdc:23``
     - false path from ``scan_en``
     - – / – / – / 11,332
     - ``scan_en`` changes only while the clocks are stopped
     - the test procedure (not checked)

That is 18 lines, read as 14 exceptions in func and mbist, 9 in shift and 15
in the layout's constraints, with 92, 640, 92 and 11,424 distinct endpoints.
Sign-off's exception check reports 23 exceptions and 1,646 endpoints for the
same layout. It counts its own way, and the figures were not compared.

The check's last lines on top-18::

  MISS: constraints/hpu_shift.sdc:36 (shift) removes hold at 13 D pins of scan cells, first u_regs.access_address[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  MISS: constraints/hpu_shift.sdc:37 (shift) removes hold at 33 D pins of scan cells, first u_regport.rp_rdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  MISS: constraints/hpu_shift.sdc:38 (shift) removes hold at 1 D pin of a scan cell, first u_mbist.u_start_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  FAIL timing exceptions (hpu final, build/checks_exceptions/hpu.v): 3 missed, ...

Shift crossings
---------------

The three false paths remove hold at 82 endpoints. 47 are SDFHx1 scan flops
on the chains:

- ``u_regs.access_address``, ``access_data`` and ``access_write`` (12) and
  the request synchronizer's first stage ``u_regs.u_request_sync.meta``, from
  the register tree to the core tree,
- ``u_regport.rp_rdata`` (32) and the acknowledge synchronizer's first stage
  ``u_regport.u_acknowledge_sync.meta``, from the core tree to the register
  tree,
- the MBIST start synchronizer's first stage ``u_mbist.u_start_sync.meta``,
  from the test tree to the core tree.

The other 35 are the TAP's own flops (``u_tap.data_shift``, 32, and
``u_tap.u_status_sync.meta``, 3), DFFHQN cells whose outputs reach no chain.

The reason says that the synchronizers' first stages are off the chains.
Only the TAP's status synchronizer is. The other three are scan flops, and
the QN of ``u_request_sync.meta``, for one, goes on to the SI of
``g_lane[1].u_lane.response_data[3][12]``. A D pin is not used while
shifting, but capture runs with ``test_mode`` at 1, so both trees run on
``tck`` and these flops take a value launched from the other tree in the
same pulse. No mode times that hold.

To size the risk we timed hold on the same netlist with sign-off's FF
parasitics of top-18, the fast libraries and the partition's fast view,
propagated clocks and the shift constraints without the three false paths
(session log ``build/checks_exceptions/shift_crossing_hold.log``):

===========================  =========  ==================================
clocks                       endpoints  worst hold slack
===========================  =========  ==================================
``tck_register`` to core     13         -146.5 ps, all 13 miss
``tck_core`` to register     33         +138.4 ps
``tck_core`` to ``tck``      35         +151.0 ps
``tck`` to ``tck_core``      1          +9,850.4 ps (falling-edge launch)
===========================  =========  ==================================

The worst path is launched on the register tree and captured on the core
tree behind a clock gate::

  166.9 ^ u_regport.request_address[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  217.0 v u_regs.access_address[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  310.6 ^ clockgate$_11/GCLK (ICGx1_ASAP7_75t_R)
  356.6 ^ u_regs.access_address[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        -146.5   slack (VIOLATED)

We propose to delete the three false paths and their comment (lines 30 to
38 of ``constraints/hpu_shift.sdc``) and let the shift hold repair of the top
pad the 13 request paths by about 150 ps and its margin. Those nets are also
the ``reg_clk`` to ``core_clk`` crossings bounded at 943 ps in
``hpu_crossings.sdc``, and their data path is now about 50 ps at FF, so the
padding fits. The other 69 endpoints meet hold with more than 138 ps and
need no exception. The comment above the generated clocks ("Paths between
the two stay timed, as on one clock") would then be true again. The
constraints were not changed here, and the setup cost of the padding was not
measured.

After the change (top-21 to top-23)
-----------------------------------

The three false paths are gone from ``constraints/hpu_shift.sdc`` (commit
08c349e), and the shift stage's hold repair now pads the paths between the
test clock's trees with 5 ps in hand: it inserted 58 hold cells on top-21 and
60 on top-23. ``make own-exceptions`` passes on top-21 and top-23::

  PASS timing exceptions (hpu final, build/hpu/final/hpu.v): every exception has a reason, an endpoint and a proof

and sign-off's shift hold passes on top-23 (+4.8 ps at FF over every mode,
``runs/hpu_signoff.rst``).

Other findings
--------------

- The reset ports and ``scan_en`` have no input delay, so their paths are
  untimed. With the three ``set_max_delay`` lines alone the timer has no
  hold check from any reset port, and none at all from ``scan_en``. The hold
  false paths at ``hpu_ports.sdc`` lines 61, 65 and 69 and the false path of
  ``hpu_flow.sdc`` therefore change no result. They would act only if the
  ports got an input delay.
- In shift the reset synchronizers are bypassed, and ``core_rst_n`` reaches
  532 D pins and ``reg_rst_n`` 38 directly. The reason at the reset hold
  false paths (the synchronizer owns the release) does not hold there. The
  shift reason is the comment at the top of ``hpu_shift.sdc``, that the
  tester holds every reset inactive, and the check takes it on trust.

Bad inputs
----------

``tests/cases/bad_exceptions.py`` writes copies of the top's constraints with
three faults, and the check failed on each with the expected miss::

  seen to fail, exception_reason: MISS: build/checks_exceptions/bad_inputs/exceptions_sdc/hpu_crossings.sdc:8 has no written reason
  seen to fail, exception_chain: MISS: build/checks_exceptions/bad_inputs/exceptions_sdc/hpu_shift.sdc:41 (shift) removes hold at 54 SI pins of scan cells, first u_regport.acknowledge_low_count[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
  seen to fail, exception_unmatched: MISS: build/checks_exceptions/bad_inputs/exceptions_sdc/hpu_crossings.sdc:26 (func) matches no endpoint

These runs used the lines of ``own-checks-bad`` on their own, pointed at the
same netlist and views. The whole ``own-checks-bad`` target was not run.

Not checked
-----------

- The partition's own constraints (``hpu_part_*.sdc``) are not read.
- Crossings between asynchronous clocks are only listed. Their synchronizers
  and handshakes rest on sign-off's crossing check.
- Exceptions from a port without a clock pass on the test procedure where
  they reach more than asynchronous clears (the resets in shift, ``scan_en``
  in the layout's constraints).
- The chain trace runs at the top. A partition pin counts by name, and a
  partition pin other than a scan input in an exception inside one clock
  source would fail as unseen. None occurred.
- The top has no latches, so the lockup latch rule has met no real case.
  The trace was also run on the buffers that drive SI pins, on the drivers
  of the partitions' scan inputs and on those of the ``scan_out`` ports, and
  found the chain at each. No bad input covers a non-scan cell that drives a
  chain.
- The hold figures above come from sign-off's FF extraction on this netlist,
  in a session of our own, and are no sign-off result.
