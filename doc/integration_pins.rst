.. Written by scripts/pin_map.py from build/hpu/final/hpu.def (layout top-30, sha256 4fcdfec90faa).
   Run make integration-pins to write it again; do not edit by hand.

.. table:: Die outline

   ========  =========
   quantity  value
   ========  =========
   width     322.704
   height    266.760
   area      86085 um2
   ========  =========

.. table:: Signal pins by edge and layer without the clock pins (um along the edge)

   =====  =====  ====  ==================  =============  =================
   edge   layer  pins  span                closest pitch  pin shape, x by y
   =====  =====  ====  ==================  =============  =================
   west   M4     305   105.036 to 167.052  0.096          0.084 x 0.024
   west   M6     218   104.976 to 166.928  0.128          0.069 x 0.032
   south  M3     73    156.393 to 166.257  0.108          0.018 x 0.500
   south  M5     74    156.444 to 166.332  0.096          0.024 x 0.500
   east   M4     274   105.036 to 167.436  0.096          0.084 x 0.024
   east   M6     193   104.976 to 167.312  0.128          0.069 x 0.032
   =====  =====  ====  ==================  =============  =================

.. table:: Port groups

   =================  ===  =====  ====  ==  ===  ==  ===  ==================
   group              dir  edge   pins  M3  M4   M5  M6   span
   =================  ===  =====  ====  ==  ===  ==  ===  ==================
   ``in_row``         in   west   256   -   151  -   105  104.976 to 167.052
   ``in_key``         in   west   256   -   149  -   107  105.036 to 164.112
   ``in_ready``       out  west   1     -   1    -   -    116.556
   ``in_valid``       in   west   1     -   1    -   -    116.844
   ``in_mask``        in   west   8     -   2    -   6    125.968 to 130.576
   ``in_build``       in   west   1     -   1    -   -    128.172
   ``core_clk``       in   south  1     -   -    1   -    2.988
   ``tck``            in   south  1     -   -    1   -    3.996
   ``scan_in``        in   south  32    16  -    16  -    156.393 to 165.756
   ``scan_out``       out  south  32    16  -    16  -    156.933 to 166.332
   ``rp_wdata``       in   south  32    17  -    15  -    157.473 to 163.809
   ``reg_clk``        in   south  1     1   -    -   -    159.237
   ``reg_rst_n``      in   south  1     -   -    1   -    159.276
   ``trst_n``         in   south  1     1   -    -   -    159.345
   ``test_mode``      in   south  1     -   -    1   -    159.420
   ``rp_rdata``       out  south  32    16  -    16  -    159.489 to 164.097
   ``tms``            in   south  1     -   -    1   -    159.948
   ``rp_valid``       in   south  1     -   -    1   -    160.092
   ``rp_ready``       out  south  1     1   -    -   -    160.173
   ``rp_write``       in   south  1     1   -    -   -    160.713
   ``tdo``            out  south  1     -   -    1   -    160.764
   ``rp_addr``        in   south  8     4   -    4   -    160.908 to 162.540
   ``tdi``            in   south  1     -   -    1   -    161.436
   ``core_rst_n``     in   south  1     1   -    -   -    162.873
   ``scan_en``        in   south  1     -   -    1   -    165.228
   ``out_probe_row``  out  east   256   -   152  -   104  104.976 to 167.436
   ``out_build_row``  out  east   192   -   112  -   80   111.888 to 149.520
   ``out_mask``       out  east   8     -   4    -   4    112.716 to 150.416
   ``out_valid``      out  east   1     -   1    -   -    114.252
   ``out_ready``      in   east   1     -   1    -   -    114.348
   ``out_hit``        out  east   8     -   4    -   4    116.368 to 146.192
   ``out_build``      out  east   1     -   -    -   1    144.400
   =================  ===  =====  ====  ==  ===  ==  ===  ==================

.. table:: Clock pins (pin centre)

   ============  =====  =====  =======  =====  =======================
   pin           edge   layer  x        y      from the nearest corner
   ============  =====  =====  =======  =====  =======================
   ``core_clk``  south  M5     2.988    0.250  2.988, southwest
   ``reg_clk``   south  M3     159.237  0.250  159.237, southwest
   ``tck``       south  M5     3.996    0.250  3.996, southwest
   ============  =====  =====  =======  =====  =======================

.. table:: Supply pins (strap centres)

   ===  =====  ================================  =====  =====  ======  ================
   net  layer  straps                            count  width  pitch   span
   ===  =====  ================================  =====  =====  ======  ================
   VDD  M8     horizontal, ends at the edges, y  44     2.000  6.000   3.160 to 261.160
   VDD  M9     vertical, die height, x           32     4.000  10.000  3.052 to 313.052
   VSS  M8     horizontal, ends at the edges, y  44     2.000  6.000   6.160 to 264.160
   VSS  M9     vertical, die height, x           32     4.000  10.000  8.052 to 318.052
   ===  =====  ================================  =====  =====  ======  ================

.. table:: Bump array by the rule of scripts/bump_sources.py

   ===============  =========================================================================
   quantity         value
   ===============  =========================================================================
   array            7 columns x 6 rows, 42 bumps
   pitch, pad       50 um, 16 um square
   column x         11.352, 61.352, 111.352, 161.352, 211.352, 261.352, 311.352
   row y            8.380, 58.380, 108.380, 158.380, 208.380, 258.380
   pad to die edge  3.352 um west and east, 0.380 um south and north
   nets             VDD at the southwest bump, VSS and VDD alternating along rows and columns
   ===============  =========================================================================
