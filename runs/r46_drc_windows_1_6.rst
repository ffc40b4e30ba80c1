r46 DRC windows of release 1.6
==============================

Release 1.6 changes every layout, partitions included, so none of the
window results of r32, r35 or r40 carries over. Sign-off's own draw ran in
every level's sign-off run of this release and passed with no judged marker
(r47):

.. code-block:: text

   toa_chain, toa_chain_1200   the deck ran on 36 of the die's 121 windows
   toa_combiner_1200           the deck ran on 226 of the die's 1127 windows
   toa_combiner_tall           the deck ran on 243 of the die's 1215 windows
   toa_combiner                the deck ran on 226 of the die's 1127 windows

The stand-in (``make drc-windows``, the flow's deck on clips of the windows
that no draw reached) was not run on release 1.6's layouts. Its runs take
some 7 core-hours a top (r40) and must not run beside the clean-checkout
sign-off runs, which took the rest of the session (r47). So 85 windows of
each partition, 901 of each wide top and 972 of the derivative have been
judged by no deck in this release. The derivative's gate in ``make
drc-windows TOP_LEVEL=toa_combiner_tall`` still requires the partition to
carry release 1.3's checksums, and would refuse release 1.6's partition; it
must first take the new partition's checksums and the partition's own window
run. Both stay open under the ``drc-windows`` row of ``signoff/pending``.
