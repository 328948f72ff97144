Top run 8: the sample bus repaired for flat hold
================================================

The top rebuilt from synthesis on lane run 14's views, with the flow SDC of
commit ``2b87cbb``, which repairs the sample bus's hold against a minimum
input delay 0.25 ns below its budget (cause in run 7). The flow took 19
minutes on four threads, and the whole ``signoff`` run with ``--record`` 27
minutes. The same top is built by the clean ``make signoff`` at commit
``f608db8``, since the flow repeats exactly at a fixed thread count.

.. code-block:: text

   flat top shift slow hold: WNS +0.221 ns, TNS 0.000 ns, 0 failing endpoints
   flat_timing top shift slow: met
   SIGNOFF PASS str_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Before and after
================

============================================== ============= =============
Figure                                         Run 7         Run 8
============================================== ============= =============
flat hold, shift, slow                         -0.024 ns     +0.221 ns
flat hold, wide, slow                          +0.067 ns     +0.350 ns
flat hold, fast, every mode                    +0.096 ns     +0.095 ns
flat setup, wide, slow                         +0.272 ns     +0.240 ns
sign-off setup WNS, slow (wide)                +0.272 ns     +0.240 ns
sign-off hold WNS, slow                        +0.103 ns     +0.350 ns
sign-off hold WNS, fast                        +0.102 ns     +0.096 ns
cell area                                      226,830 um2   227,350 um2
placed cells                                   10,202        10,231
============================================== ============= =============

The worst setup paths run from the event queue's
``u_report_merge.u_events.read_index[0]`` through the merge's round robin
and grant to ``u_report_merge.word_data``: bits 29, 18, 9, 6 and 22 at
+0.2404, +0.2760, +0.3052, +0.4362 and +0.4428 ns (``sta.tsv`` of sign-off's
wide mode at the slow corner). The recovery checks from the sample side's
reset synchronizer, through the ``buf_1`` chain, start at +1.865 ns. They
come first in sign-off's ``setup.rpt``, and this record first named them as
the worst path, which was wrong. The hold delay on the 33
sample-bus inputs costs no setup that matters, since those paths keep
3.27 ns of slack at the slow corner (``smp_valid``).
