.. ============================================================================
.. p5_signoff_pass.rst : partition whole sign-off with SIGNOFF PASS
.. ============================================================================

===============================
Run P6: Partition sign-off pass
===============================

P6 is the whole sign-off run of the partition on the final layout of P4,
with the bench's twelve runs, the top's memory models named, and the power
window on the workload's busiest span (``signoff run
signoff/gkr_partition.toml --record``, 35 minutes beside other runs). It
ended in SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt,
levels, goals, faults and record having nothing to judge.

The first attempt of the same run failed power and ir only, because the
workload had gained a seed and its name no longer matched a run::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

The configuration now names the workload by its plusargs.

===========================  ===================
Figure                       P6
===========================  ===================
Setup slack, worst mode      +52.8 ps (func, SS)
Hold slack, worst mode       +8.5 ps (func, FF)
Shift and capture setup      +4,665 ps
Power, peak window           54.5 mW (588 ns)
IR drop VDD, peak window     0.390% (limit 0.4%)
IR drop VSS, peak window     0.365%
Synthesized cells            36,073
Die, core area               31,758 um2, 31,597 um2
===========================  ===================

The IR figures rest on the banks' typical-only Liberty and are estimates.
The worst shift slot was run as a variant of the configuration afterwards
(see the README for its figure). The figures of this run are the ones in
runs/signoff.csv.
