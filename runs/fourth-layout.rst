Fourth and fifth layouts: RC fit method, post-route repair
==========================================================

Run: the fourth layout is the third's flow with 340 kept registers removed
from the RTL (0bbd460), the scan ports buffered, the layer RC table fitted to
sign-off's extraction of the third layout, the placement margin at -0.15 ns
and the placement's buffer trees kept. It was the first to pass through the
post-route repair (e7c6bca), which read sign-off's extraction::

    before  slow  setup +0.596 ns, hold +0.348 ns
    before  fast  setup +3.213 ns, hold +0.087 ns
    no endpoint below the margins (hold 0.05 ns, setup 0.00 ns), layout kept

Sign-off's slack, electrical and clocks checks passed (setup +1.023 ns at
slow, hold +0.087 ns at fast). The RC correlation failed on Metal1 alone::

    Metal1   35034   105.0   0.688   0.689   1.00   0.1129   0.1384   0.82  FAIL (C off by -18%)

The plain fit of net totals had read Metal1 capacitance at 0.113 fF/um on the
third layout and 0.138 on the fourth. Fitting each net's residual relative to
its own total gave R and C within 1.2% of each other on every layer of the two
layouts, so the check and the table's fit now use it, and the table was
fitted again from the fourth layout (8e96906).

The fourth layout's stage-margin figure is not recorded. The make target of
the check rebuilt the layout with the new table before it read the endpoints,
so it compared the new placement with the old extraction.

The fifth layout is the fourth's flow with that table. Sign-off gave setup
+1.031 ns and hold +0.085 ns. Its correlation runs were stopped when a change
of the technology set-up started a rebuild, so neither correlation was judged
on it.
