Flow checks on bad inputs
=========================

The stage checks of ``flow/checks.tcl`` and ``scripts/check_floorplan.tcl``
were each run once on a deliberately broken input, made outside the
repository from the partition's current netlist and databases (the run part-4
of ``runs.csv``). Every one stopped with exit status 1.

Stage checks
------------

======================================  ======================================  ====
broken input                            message                                 exit
======================================  ======================================  ====
SDC with ``set_false_path -to           ``FLOW CHECK FAILED: 2 constraints in   1
[get_pins no_such_register/D]``          ... match nothing``
added, floorplan stage
SDC with the output delay of            ``Warning: There is 1 unconstrained     1
``rsp_valid[0]`` removed, floorplan     endpoint. rsp_valid[0]``, then
stage                                   ``FLOW CHECK FAILED: check_setup found
                                        unconstrained endpoints ...``
bank 1 moved 25 um west in the          ``FLOW CHECK FAILED: macros             1
floorplan database, then the macro      g_bank[1]...u_macro and
check                                   g_bank[0]...u_macro overlap``
VDD of one placed cell disconnected,    ``FLOW CHECK FAILED: 1 supply pins are  1
then the supply check                   unconnected, first: _17142_/VDD``
======================================  ======================================  ====

The first message lists the timer's own lines::

  [WARNING STA-0363] pin 'no_such_register/D' not found.
  [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.

Floorplan check
---------------

The placed DEF of part-4 was edited in two places: bank 0 turned from S
(R180) to N (R0), and the pin of ``bc_key[5]`` moved from the spine edge to
the west edge. The check then reported::

  FAIL: 840 bus pins on the spine edge beyond x = 83.7 on M3 or M5 {bc_key[5] (left M3 45.0)}
  FAIL: bank orientations west to east: R0 MX R180 MX
  check_floorplan hpu_part: 12 passed, 2 failed

On the unedited DEF the same check passes 15 of 15 at the partition and 17 of
17 at the top.

Not checked
-----------

An outside-the-core or off-grid macro was not tried separately, because the
macro placement command itself refuses both before the check runs. The top's
stage checks were not run on broken inputs.
