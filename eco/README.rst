Functional ECO
==============

This folder holds the ECO revision of the stop as patches to the frozen
tree: ``rtl.patch``, ``model.patch`` and ``tb.patch``, the bench tasks of
``+test=eco`` in ``tb/``, and a probe in ``probe/`` that counts the cycles
with a starved head and with a refusal. ``eco.mk`` builds the patched copy
in ``build/eco/tree`` and runs it. The rule, the targets and the figures are
in the plan (``doc/plan.rst``, section Functional ECO), and the rule as seen
at the ports is in the interface specification, section Starved injection
head.

A patch is made with ``diff -u`` against the frozen file, with one line of
context for ``tb.patch``, so that runs added to the bench elsewhere in the
file do not stop it from applying.

The layout stage that takes the patch onto the routed top is in
``flow/eco``. How it picks clock leaves and scan chains for the new flops,
and how it counts the changed instances against the 200 allowed, is in the
plan, section Functional ECO, under Size and timing.
