Hand-off run 5: two hand-offs of one build
==========================================

The hand-off folder's README gave each sign-off report's file date, so two
hand-offs of the same databases differed. ``scripts/handoff/collect.py`` now
names each report by its configuration and the SHA-1 of its ``report.json``
(commit ``e89b13e``), and ``HANDOFF_CPUS`` has cores of its own (12 to 14)
instead of the flow's.

``make handoff`` of release 1.0 ran into ``build/handoff_rep/a`` and
``build/handoff_rep/b`` (110 s and 114 s on cores 8 to 14), and then into
``a`` again with the first copy kept (107 s):

============================== ==================================================
Comparison                     Result
============================== ==================================================
``a`` against ``a`` again      ``diff -r`` finds no difference
``a`` against ``b``            the READMEs are identical, 16 logs and
                               ``SHA256SUMS`` differ only by the folder name
                               that the logs print
files collected, release 1.0   160, as before the change
files collected, release 1.1   188, as before the change
============================== ==================================================

A hand-off is therefore repeatable into the same folder. Into another folder
the logs of ``scripts/pin_order.tcl``, ``scripts/handoff/top_views.tcl`` and
``scripts/handoff/smp_arcs.tcl`` name their output files with the folder's
path, which was left as it is. ``make eco-handoff`` into a scratch folder
wrote 169 views and checked 52 against sign-off, and release 1.2's ``make
lp-handoff`` (``checks_08``) 169 and 51.
