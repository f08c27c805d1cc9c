.. ============================================================================
.. runs.rst : table of txarb implementation runs
.. ============================================================================

=========================
txarb Implementation Runs
=========================

1 Runs
======

Every run that decided something is listed below, newest last. Timing is setup
at SS in ``func`` with 5% OCV, hold at FF, both at placement with estimated
parasitics. Area is the synthesized cell area with the 18 macros (16,621 um2).
A dash means the stage did not produce the figure.

==============  =========  ================  =========  ==========  ========  ========  ===  ========  =========
Run             RTL        Stage reached     WNS (ps)   TNS (ns)    Hold      Overflow  DRC  Cells     Area (um2)
==============  =========  ================  =========  ==========  ========  ========  ===  ========  =========
place_trial_1   23:48      detailed place    -685       -2,291      -2.1 ps   1         \-   110,264   29,527
pdn_trials      23:48      trial route       \-         \-          \-        1 to 438  \-   110,264   29,527
ci_1            4ac8d35    global place      \-         \-          \-        \-        \-   110,008   30,588
place_2         fc0e06d    detailed place    -14.0      -0.155      +0.3 ps   52        \-   104,986   29,896
ci_4            25aeb3d    global place      \-         \-          \-        \-        \-   105,793   30,114
==============  =========  ================  =========  ==========  ========  ========  ===  ========  =========

The ``RTL`` column names the commit, or the time of the working copy for runs
made before the top elaborated from a commit. The records of the runs that
decided something are in this folder: the first trial placement
(``place_trial_1.rst``), the strap trials (``pdn_trials.rst``) and the
placement of the first bench-passing RTL (``place_2.rst``).
