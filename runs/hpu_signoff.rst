Top sign-off, run top-10
========================

The first whole sign-off run of the top (``signoff run signoff/hpu.toml -j 8
--out build/signoff/hpu_full``) was started on the routed layout of run
top-10 and had not finished when this record was written: the checks below
had reported, DRC, the clock checks and the constraint checks had not. Its
layout is the older top netlist (before the TAP reset synchronizer), with
the partition views and GDS of run part-9.

::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        17 of 17 items passed
  PASS  macros       11 of 11 items passed
  OPEN  structure    5 of 6 items passed
          fail unread_input: 29 unread inputs not listed under [[allow]]
  OPEN  crossings    10 of 14 items passed
          fail unlisted/func: 4 crossings with no [[crossing]] entry
  OPEN  electrical   18 of 19 items passed
          fail port_buffers: 10 ports meet logic with no buffer or pad between
  OPEN  slack        60 of 66 items passed
          fail hold/shift/SS: -0.43319 ns, u_regport.request to u_regs.u_request_sync.meta
          fail output_hold/shift/SS: -0.3137 ns, u_regport.rp_rdata[0] to rp_rdata[0]
  OPEN  lvs          6 of 7 items passed
          fail shorts: 248 shorts
  OPEN  rtl          3 of 6 items passed
          fail registers: 11 of 11119 registers' next states differ from the RTL
  OPEN  gatesim      20 of 24 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 14.424 % (at most 2), 101 mV at u_reorder_queue[4].u_macro
          fail drop/VSS: 11.855 % (at most 2), 83 mV at hold39756
  OPEN  routing      4 of 45 items passed

Setup passed in every mode and corner, and hold passed in func and mbist.

Causes and next steps
---------------------

- **IR drop.** The drop is six to seven times the top's 2.0% share. The
  worst points lie on the spine, under the register files and the clock
  root, far from the nearest bump of their rail. The grid from M9 down to
  the spine's rails needs a denser M7 and M8 mesh over the spine and more
  vias; this is the first item of the next round (review finding R11).
- **Routing and LVS.** The 2,291 router markers and the 248 shorts sit at
  the two mouths of the central channel, where the bus pins of all four
  partitions, the slow pins and the clock trunk meet. Widening the channel
  from 10.37 um to 12.096 um took the markers from 34,160 down to 2,291 but
  breaks the 12 um channel limit.
- **Netlist.** The rtl and gatesim misses come from the older netlist. Run
  top-11 places the frozen RTL and is the start of the next layout.
- **Shift-mode hold.** Both sides of the register-port crossing run on
  ``tck`` in shift mode, where the crossing's bound no longer removes the
  hold check. The flow SDC leaves ``scan_en`` free, but it does not time the
  shift clocking of that crossing, so no hold repair was made there.
- **Configuration.** The unread register-port data bits and the core reset
  state's crossings into the register port and the TAP need entries in the
  top's sign-off configuration with their reasons.
