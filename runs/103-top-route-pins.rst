=======================================
104, 105: top pins on the supply straps
=======================================

The first detailed route of the top (run 104) ended with 2 markers after
20 rounds, and ``finish_route`` left 12, all at the north edge. Extraction
then stopped::

  violation type: Short
    srcs: net:adapter_rx_data[1] net:VSS
    bbox = (146.0390, 275.3160) - (146.0410, 275.4000) on Layer M5
  [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

The top's M5 straps run out to the die edges, and the pins had been placed
before the power grid, so six adapter pins stood on or beside a strap. The
pin step now runs after the power grid, reads the M5 straps at the north and
south edges, and keeps the pins 0.1 um clear of them. It also found that 52
of the 512 AFE ports, which stand below their partition pins, fell on a
south strap; each of them moves sideways by whole M5 tracks to the nearest
free place.

Run 105 then routed with no marker. Global routing left no overflow (9 gcell
edges over the adjusted capacity, all with free tracks). With extracted
parasitics at SS the top met setup by 34.5 ps and hold by 9.0 ps, on the
partition's placement views and the clock pin copy of run 103, so these
figures are estimates.

========================= ============== ==============
detailed route            run 104        run 105
========================= ============== ==============
router markers            12             0
setup WNS, extracted      not extracted  +34.5 ps
hold worst, extracted     not extracted  +9.0 ps
standard cells                           15,352
========================= ============== ==============

Global-route repair added 1,437 buffers on nets into or over the partitions,
which the router asks for against crosstalk, and hold repair 1,408 buffers,
most of them on chain hops into the capture buffer.
