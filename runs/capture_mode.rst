Capture mode on part-10 and top-23
==================================

Release 1.0 timed the func, shift and mbist modes, so the capture cycle and
``scan_en`` itself were never timed. We added a capture mode at both levels
(``constraints/hpu_capture.sdc`` and ``constraints/hpu_part_capture.sdc``)
and ran its timing on the released layouts before changing the flow.

Constraints
-----------

Capture sets ``test_mode`` to 1, so the clock multiplexers put ``tck`` on
the core and register trees and the reset synchronizers are bypassed, as in
shift. The clocks are those of shift: ``tck`` at 20 ns, with a generated
clock at each multiplexer output for the ports of its domain. ``scan_en`` is
0 at the capture edge, but the mode leaves it free and gives it the scan
budget as an input of ``tck`` (4.0 ns at the top, 6.0 ns at a partition's
pin, minimum 0). One analysis then covers:

- the capture paths into D, including the paths between the core and
  register trees that are crossings in operation,
- the shift paths into SI, which shift times with ``scan_en`` held at 1,
- the turn of ``scan_en`` between shift and capture at every SE pin and
  clock gate test enable.

The sign-off configurations give capture its clocks and port budgets
(``tck_core`` and ``tck_register`` at the top, ``tck`` in the partition,
whose locked entry names shift alone) and the test-mode reset crossing.
The partition's first run missed the ``sdc`` check for want of that ``tck``
entry; the entry was added.

Runs
----

``signoff run signoff/NAME.toml -j 4 --only timing,crossings`` on part-10
and top-23, each with an output folder of its own.

.. list-table:: Capture mode, worst slack (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - hpu_part (part-10)
     - +12,737.7
     - +10.0
     - +14.4
     - +3.7
   * - hpu (top-23)
     - large
     - +29.1
     - +16.3
     - +4.8

Every slack, electrical, clocks, constrained and exceptions item passed at
both levels, as did the crossing check with the new mode. The partition's
worst capture hold is a new path, ``scan_en`` through its port buffer to the
SE pin of ``u_steer.retry_pending[2]`` (+3.7 ps at FF), because the budget
lets ``scan_en`` change at the mean clock arrival. The top's worst capture
hold is the same lane path as in func (+4.8 ps at FF). Per clock group at FF
the top's worst was +4.8 ps on ``tck_core``, +16.7 ps on ``tck_register``
(``rp_addr[5]``) and +18.0 ps on ``tck`` (TAP).

The class that the shift mode of top-18 had found, hold between the
``tck_core`` and ``tck_register`` trees on crossing paths, did not miss in
capture. The shift stage's padding on those crossings (margin 5 ps) holds
for their D paths too, and no capture miss was left to repair on these
layouts.

Flow
----

The top's shift stage becomes a test stage (``flow/hpu/test_hold.tcl``) that
repairs hold with the capture constraints. They leave ``scan_en`` free, so
the same session repairs what the shift constraints did. The exception
proof (``make own-exceptions``) now runs the capture mode as well, and on
top-23 it passed with 6 capture exceptions over 592 endpoints, the same
reset exceptions as shift.

Not covered
-----------

- The partition's timing views are written in the functional mode, with
  ``scan_en`` at 0, so at the top ``scan_en`` is timed to the partitions'
  pins but not behind them. Each partition times its own paths from the pin.
- The crossing check does not search the scan paths (its notes say so for
  ``scan_en`` and each ``scan_in``).
