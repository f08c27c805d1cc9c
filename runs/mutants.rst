.. ============================================================================
.. mutants.rst : mutant runs of the txarb testbench
.. ============================================================================

===========================
Run Record: Mutant Runs
===========================

1 Runs
======

``signoff run signoff/txarb.toml --only mutants`` was run on clean clones of
three commits. The results are listed below.

=========  ==========================  ===========  ============  ============================
Commit     Change                      Random draw  Control draw  Verdict
=========  ==========================  ===========  ============  ============================
4ac8d35    head mask read by a         none run     none run      the design as Yosys reads it
           part-select                                            failed the bench
c340b99    head mask built by a shift  25 of 30     pass          random draw below 26
0689b26    scheduler depth cuts, new   27 of 30     17 of 20      pass
           bench phases
=========  ==========================  ===========  ============  ============================

2 Diagnosis
===========

On 4ac8d35 the bench failed on the design as Yosys reads it, with no mutant
on. The DRR head write mask was built by a part-select at a variable start,
which Yosys writes back as a 64-bit select out of a 9-bit constant. Verilator
evaluates that select wrongly, so a head set kept its valid bit and lost its
slot, and a stale header left the block at cycle 1641 of the workload run.
The mask is now a shift, with the same function.

On c340b99 five random mutants survived. The bench then gained three checks
from the specification: one header-only TLP from every function of each PF
and class at 990 picks per 1000 cycles, quantum shares of functions of
different classes, and a later function of a PF getting through while an
earlier one sits behind a credit-blocked full window.

3 Survivors
===========

The survivors of the last run are listed below. Each still needs a better
test.

=======  =========================================================  ===============================================
Draw     Mutant                                                     What was found
=======  =========================================================  ===============================================
random   ``u_drr.blocked[2]`` inverted in ``context_busy``          no effect seen at the ports in share and
                                                                    throughput tests beside blocked functions
random   ``head_cost`` bit 3 stuck at 0 in the PF round count       the bit belongs to PF 1's NP window, whose
                                                                    TLPs cost at most 2 beats
random   quantum write compare inverted in ``pop_quantum_written``  not yet studied
control  ``a1_window_block`` engine compare stuck at 0              the same case also holds back the load
control  ``u_drr.solo[3]`` stuck at 1                               not yet studied
control  ``cfg_quantum_valid`` stuck at 1                           shows only through the quanta's start values
=======  =========================================================  ===============================================
