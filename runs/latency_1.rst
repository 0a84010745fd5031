Idle-port latency: the figure on every idle port
================================================

The bench's latency figure used to come only from ports that the reference model called idle, and that excluded every port with a credit return in the 16 cycles before acceptance or a drop in the cycles before. The requirement has no such exclusion. The figure (``FIGURE first_copy_cycles``, behind the top's goal ``bench_first_copy_cycles``) is now the largest latency over every idle port as the interface defines it, where returns and restores near acceptance never exclude a port, and every run fails on an idle-port copy later than 12 cycles. The directed run ``idle_return`` reaches the case: 192 trials on one port, each with a return of count 0 or 1 of one of the 8 classes taken 1 to 4 cycles before acceptance, with the slice's other three ports busy, on a port that owes nothing, on one that owes only copies of a class without credit, and after an uncorrectable copy whose restored credit the new descriptor needs.

Run ``oldgoal-1`` ran ``signoff run signoff/mca_top.toml --only bench,goals`` with this bench on release 1.1's RTL (commit ``df358b2``'s tree with ``rtl/`` taken from release 1.1):

.. code-block:: text

   FAIL  bench        8 of 16 items passed, 123 s
   fail run/test=workload: ... idle port 2: slot 0 copy accepted at cycle 76 rose 14 cycles after acceptance, bound is 12
   fail run/test=idle_return: ... idle port 0: slot 67 copy accepted at cycle 1022 rose 13 cycles after acceptance, bound is 12
   fail run/test=backpressure: ... idle port 17: slot 52 copy accepted at cycle 226 rose 14 cycles after acceptance, bound is 12
   error bench_first_copy_cycles: this run measured no figure bench_first_copy_cycles
   SIGNOFF FAIL mca_top (not signed off): 0 passed; failed: bench, goals

Five more runs failed on the ``ID`` read alone, since this bench expects release 1.2's value. Run directly, ``idle_return`` printed ``FIGURE first_copy_cycles 14`` on release 1.1's RTL. The sign-off takes a figure only from a run that passes, so the goal fails there for want of a figure.

On release 1.2's RTL every run passes, and the top's sign-off in CI on ``df358b2`` read ``bench_first_copy_cycles=7``: 188 of the 192 trials of ``idle_return`` were idle, and each of those copies rose at the 7th edge. The bench case ``any_return_holds_bypass`` puts back release 1.1's rule and is caught by ``idle_return``.

The top's mutant draw in CI on ``df358b2`` left the owed flag of slice 7, port 1, class 1 inverted as a survivor, since ``idle_return`` drives its trials on port 0 alone. The ``order`` run now sweeps the owed-class hold-off in every class on every port (a count-1 return of the owed class to every port, a new descriptor 1 to 5 cycles after it), and the same draw run again on that bench caught 29 of 30 and 19 of 20, with the owed-flag mutant caught by ``order`` (port 29 class 1: copy of slot 115 left before slot 114).

Left unchecked: ``idle_return`` tries one phase of ``mac_clk`` against ``clk``, return counts of 0 and 1 only, and port 0 alone, so a return that must not hold off the bypass is held to the 12-cycle bound on port 0 only. An owed flag stuck at 1 on another port would survive.
