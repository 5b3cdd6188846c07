================
ddc_channel runs
================

The following table lists the runs that decided something, with the stage
each reached. Timing is func mode, slow corner for setup and fast corner for
hold, with 5% derates and 250 ps setup uncertainty; before the clock tree
the clocks are ideal. Area is the standard-cell area in the database.

=======================  ======  ========  =========  =========  ========  =====  ============  ==========================
run                      stage   WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC    area (um2)    record
=======================  ======  ========  =========  =========  ========  =====  ============  ==========================
synth, depth 8/16/24     synth                                                                  synth_queue_depth.rst
place, depth 21          place   +0.196    0          -0.269                      720,986       place_first.rst
global route, depth 21   groute  -1.02     -3.36                 0                              place_first.rst
place, fixed RTL         place   -0.159    -1.426     -0.272                      742,550       place_first.rst
CTS, frozen outline      cts     +0.154    0          +0.048                                    backend_first.rst
global route, repaired   groute  -0.499    -3.246     -0.332     0                              backend_first.rst
detailed route, stopped  route                                             3                    backend_first.rst
=======================  ======  ========  =========  =========  ========  =====  ============  ==========================
