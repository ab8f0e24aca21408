=========================================
109: first whole sign-off run of the top
=========================================

``signoff run signoff/canceller.toml -j 4`` on the routed top of run 108 and
the partition of run 016, both modes. It was stopped after 70 minutes in
``drc``, once ``mutants``, ``levels`` and ``drc`` were the only items left,
because the layout had been rebuilt meanwhile (run 111). Of the 24 items
that finished, 20 passed and four failed:

============= ======================================================================
item          what failed
============= ======================================================================
structure     six unread inputs not listed: ``ahb_htrans[0]``, ``ahb_hwdata[14]``,
              ``[15]``, ``[29]``, ``[30]``, ``[31]``
crossings     422 crossings between ``fabric_clk`` and ``link_clk`` with no entry,
              and the raw ``link_rst_n`` reaching the partitions' pins
lvs           ``lane_group is not drawn as in its library``
ir            ``drop/VDD: 2.0714 % (at most 2), 14.5 mV at u_group3 (441.477, 94.317)``
============= ======================================================================

Causes and fixes:

- The AHB target treats NONSEQ and SEQ alike, and bits 14, 15 and 29 to 31
  are reserved in every writable register. They are now listed under
  ``[[allow]]`` with that reason.
- The crossings are the request and acknowledge levels of the configuration
  copy and of the link-backed read, and the data held across them. They are
  now listed as synchronizers and qualified data, and the link reset's entry
  into each partition's own reset synchronizer as ``other``. Both items pass
  on the rebuilt top (``--only structure,crossings``).
- The GDS merge read the partition's GDS into cells that the kit's GDS had
  already filled, so the partition's cell in the top's GDS held its shapes
  twice over (on layer 18/0, 3,048,685 shapes in the partition's own GDS
  against 6,104,428 in the top's). The merge now lets a block's GDS replace
  its cells; the partition's cell then matches its own GDS on every layer.
- The drop at the partition terminals is discussed in run 111's record.

The slack figures of this run (setup +129.5 ps at SS, hold +3.0 ps at FF)
match run 108's, and ``bench``, ``coverage``, ``gatesim`` (24 of 24),
``equiv`` and ``rtl`` passed at the top. Not run: ``mutants`` (passed in the
functional run of CI), ``levels`` and ``drc``.
