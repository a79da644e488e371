# Timing views are written from the functional constraints without port drivers, because the
# timing model would count the clock port's driver into every arc and hide hold at the top.
set timing_view 1
source [file join [file dirname [info script]] hpu_part_func.sdc]
