Number of ray contexts from the first synthesis
===============================================

The cycle model left ``CONTEXTS`` free within 2 to 4 and also accepted 8
(see the run record Cycle model). Five, six and seven contexts fail its
backprojection figure on the repeated slanted view. We set the count to the
one whose cell count lies nearest the requirements' 50,000 placed cells.

We ran the full flow to the routed layout once for each of 2, 4 and 8
contexts (``make finish`` with the package's ``CONTEXTS`` changed in a copy,
each in its own build folder, at the commit that moved the ECO stage). The
counts are standard cells without fill, decap and tap cells, as the sign-off
counts ``placed_cells``.

========  ===========  ======  ======  ===========  ==========
contexts  synthesized  placed  routed  setup, slow  hold, fast
========  ===========  ======  ======  ===========  ==========
2         38,509       42,635  51,841  +66.8 ps     +7.5 ps
4         40,206       44,330  53,918  +36.0 ps     +7.9 ps
8         43,202       48,230  58,203  +27.1 ps     +7.4 ps
========  ===========  ======  ======  ===========  ==========

The routed count is the block's size as the requirements state it, and two
contexts come nearest 50,000 (3.7% over). The clock tree and hold repair
add about 9,000 cells to every variant, mostly hold buffers on the direct
scan links, so the synthesized count alone would have pointed to eight.
These layouts stitched the scan chains before the clock tree. With the
chains stitched again after it (run record Hold cells), the two-context
layout places 46,543 cells in the sign-off run of commit 83461c7. The other
variants were not laid out again.
Two contexts also have the most backprojection margin in the model (1.992
on the sustained workload and 1.902 on the repeated slanted view, against
1.920 and 1.742 for four). With both contexts busy, a read meets at
distance six only a step of its own ray three planes further on, which lies
in another word, so stalls come only around refills.

We therefore set ``CONTEXTS`` to 2. The lane queues stay at ten entries.
