Partition sign-off, eighth whole run
====================================

The eighth whole sign-off of ``cbfc_link_group`` ran on lg-018 with the cell
bus lanes of runs/022: 385 through paths, each one BUFx24 at the middle of the
partition, with pins 0.12 um tall on the top's M6 tracks. It ran from commit
3177cb3 at four jobs, took 3,128 s and was recorded with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 961 s
   PASS  ir           2 of 2 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2835 s
   PASS  mutants      2 of 2 items passed, 3128 s
   figures: ... synth_cells=40687 ... power_mw=40.025 period_ns=1.111 setup_slack_ns=0.086889 hold_slack_ns=0.009275
   SIGNOFF PASS cbfc_link_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against s07 (lg-015), setup rose from +34.1 to +86.9 ps and hold fell from
+10.9 to +9.3 ps (FF). The through paths take 300 ps of input budget and
555 ps of output budget, and their hold, which spans the clock's early and
late latency, was filled by the flow's repair on the input nets. The drop
stayed at 0.38%, the power rose from 38.9 to 40.0 mW and the routed
utilization from 57.2% to 58.5%. Clock skew reads 62.1 ps against 100 ps. The
mutant survivors are the four of s07 (7, 9, 19 and 29 over all modules, 91 in
control logic); 26 of 30 and 19 of 20 are caught.
