================
ddc_channel runs
================

The following table lists the runs that decided something, with the stage
each reached. Timing is func mode, slow corner for setup and fast corner for
hold, with 5% derates and 250 ps setup uncertainty. Before the clock tree
the clocks are ideal, and rows marked sign-off give the sign-off command's
figures on extracted parasitics. Area is the standard-cell area in the
database, fill excluded. DRC counts the router's markers, or the kit's deck
in a sign-off row. The sign-off command's own figures of the last whole run
are kept in signoff.csv, which ``signoff run --record`` writes.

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
stock tree, pre-freeze   groute  -1.49     -31.1      -1.302     0                              cts_regional_tree.rst
regional tree            groute  -0.27     -2.17      -0.017     0                              cts_regional_tree.rst
layer adjustments        groute  +0.095    0          +0.017     0                              groute_adjustments.rst
first route, pre-freeze  final   -0.344    -0.953     -0.061     0         0                    route_first.rst
frozen RTL, routed       route   -0.211    -0.363     -0.057     0         0                    signoff_first.rst
sign-off run 1           final   +0.292    0          +0.049     0         0      820,722       signoff_first.rst
sign-off run 2           final   +0.331    0          +0.011     0         0      821,571       signoff_first.rst
sign-off run 4, passed   final   +0.337    0          +0.046     0         0      821,638       signoff_first.rst
gate clones, 300 um      groute                       stalled                                   cts_gate_locality.rst
gate taps, 150 um        groute  -0.021    0          +0.007     0                              cts_gate_locality.rst
gate clones, 600 um      groute  -0.149    -0.149     +0.073     0                              cts_gate_locality.rst
clean signoff, base      final   +0.079    0          +0.049     0         0      821,807       release_first.rst
clean signoff, final     final   -0.407    -0.772     +0.052     0         0      875,002       final_first.rst
final, products in 2     place   +0.268    0          -0.275                                    final_first.rst
base only, 9123dee       final   +0.337    0          +0.046     0         0      821,638       release_first.rst
final, bus stacked       groute  -0.603    -0.862     +0.051     0                              final_second.rst
final, regions again     groute  -0.143    -0.143     +0.058     0                              final_second.rst
final, scan tree         groute  -0.102    -0.110     +0.079     0                              final_second.rst
clean signoff 2, base    final   +0.337    0          +0.046     0         0      821,638       release_second.rst
clean signoff 2, final   final   -0.0076   -0.0076    +0.046     0         0      892,313       release_second.rst
final, ECO trial 1       eco     -0.315    -0.315                                               release_second.rst
final, ECO trial 2       eco     +0.104    0          +0.046                                    release_second.rst
clean signoff 3, final   final   +0.267    0          +0.056     0         0      887,369       release_third.rst
clean 4, final, slew     final                                   0                              release_third.rst
ECO at 199ec2a, base     final   +0.337    0          +0.046     0         0      821,638       release_third.rst
ECO at 199ec2a, final    final   +0.162    0          +0.043     0         0      887,528       release_third.rst
release 1.0, base        final   +0.337    0          +0.046     0         0      821,638       release_fourth.rst
release 1.0, final       final   +0.162    0          +0.043     0         0      887,528       release_fourth.rst
spares, clean, base      final   +0.331    0          +0.046                                    release_fifth.rst
spares, clean, final     final   +0.226    0          +0.053                                    release_fifth.rst
spares, base, ECO fixed  final   +0.190    0          +0.043                                    release_fifth.rst
metal-only trial, base   final   +0.125    0          +0.030               0                    release_fifth.rst
release 1.1, base        final   +0.190    0          +0.043     0         0      842,430       release_sixth.rst
release 1.1, final       final   +0.226    0          +0.053     0         0      903,360       release_sixth.rst
metal-only trial, 1.1    final   +0.190    0          +0.043               0                    release_sixth.rst
DROP_COUNT trial, base   final   +0.190    0          +0.043               0      842,433       drop_clear_trial.rst
DROP_COUNT trial, final  final   +0.226    0          +0.053               0      903,364       drop_clear_trial.rst
release 1.2, base        final   +0.190    0          +0.043     0         0      842,433       release_seventh.rst
release 1.2, final       final   +0.226    0          +0.053     0         0      903,364       release_seventh.rst
sign-off 1.2 lib, base   final   +0.060    0          +0.033                                    release12_reference_liberty.rst
sign-off 1.2 lib, final  final   +0.063    0          +0.031                                    release12_reference_liberty.rst
1.3 trial H, base        cts     +0.042    0          +0.044                                    release13_trial.rst
1.3 trial H, final       cts     -0.641    -3.157     -0.025                                    release13_trial.rst
1.3 trial H, base        groute  +0.103    0          -0.003     0                              release13_trial.rst
1.3 trial H, final       groute                                   stopped                        release13_trial.rst
1.3 trial H, base        final   -0.039    -0.039     +0.033     0                              release13_trial.rst
1.3 second, base         final   -0.115    -0.115     +0.044     0                              release13_trial.rst
1.3 second, final        route   -1.759    -75.077    -0.029                                    release13_trial.rst
1.3 run L, base          final   +0.337    0          +0.044     0                              release13_trial.rst
1.3 slow outputs, base   eco     +0.309    0          +0.045                                    release13_trial.rst
1.3 run L, third round   eco     +0.337    0          +0.043                                    release13_trial.rst
1.3 666ff5e, final       groute  -0.464    -3.857     +0.020     0                              release13_trial.rst
1.3 third, base          final   +0.374    0          +0.044     0                              release13_trial.rst
1.3 third, final         final   -0.347    -3.423     +0.044     0         0      918,720       release13_trial.rst
1.3 third, base trial    final   +0.374    0          +0.044     0         0      840,020       release13_trial.rst
1.3 third, final ECO 2   eco     -0.333    -3.589     +0.044                                    release13_trial.rst
1.3 third, final ECO 3   eco     -0.520    -3.941     +0.045               1                    release13_trial.rst
1.2.1 trial, base        final   +0.166    0          +0.020     0         0      839,190       release_1_2_1.rst
1.2.1 trial, final       final   +0.252    0          +0.022     0         0      905,670       release_1_2_1.rst
1.2.1 run, base          final   +0.166    0          +0.020     0         0      839,193       release_1_2_1.rst
1.2.1 run, final         final   +0.252    0          +0.022     0         0      905,665       release_1_2_1.rst
1.2.1 cap rule, final    eco     +0.302    0          +0.034                                    release_1_2_1.rst
1.2.1 cap rule 2, final  final   +0.308    0          +0.032                                    release_1_2_1.rst
1.2.1 6340362, base      final   -0.199    -0.296     +0.015     0         0      839,209       release_1_2_1.rst
1.2.1 6340362, final     final   +0.308    0          +0.032     0         0      906,168       release_1_2_1.rst
1.2.1 margin 0.30, base  eco     -0.084    -0.084     +0.015                                    release_1_2_1.rst
1.2.1 diode nets, base   eco     +0.378    0          +0.029                                    release_1_2_1.rst
1.2.1 1361c95, base      final   +0.378    0          +0.029     0         0      838,848       release_1_2_1.rst
1.2.1 1361c95, final     final   +0.400    0          +0.032     0         0      906,316       release_1_2_1.rst
1.2.1 bcd1207, final     final   +0.299    0          +0.025                                    release_1_2_1.rst
1.2.1 0563d3c, base      final   +0.403    0          +0.023                                    release_1_2_1.rst
1.2.1 0563d3c, final     final   +0.299    0          +0.025                                    release_1_2_1.rst
1.2.1 617602d, base      final   +0.403    0          +0.023     0         0      839,020       release_1_2_1.rst
1.2.1 617602d, final     final   +0.299    0          +0.025     0         0      906,064       release_1_2_1.rst
=======================  ======  ========  =========  =========  ========  =====  ============  ==========================
