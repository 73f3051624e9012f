Twelve runs at most: the sign-off attempt with seventeen runs
=============================================================

The first ``make signoff`` of the repaired RTL (commit 1cc4051 and after, on a clean clone)
was stopped after the lane's sign-off, which failed its design check alone::

    FAIL  design       13 of 14 items passed, 45 s
            fail bench/runs: 17 runs (at most 12)

The command takes twelve runs at most from a design file. The five cases of the tag and
close rules had been added as runs of their own. They, with three scenarios for mutants
found later, became the one run ``tag_rules``, and ``pivot``'s two symbols moved to the end
of ``gaps`` (commit 11eeb7c). Every other group of that lane run passed. The run's other
steps were not kept.
