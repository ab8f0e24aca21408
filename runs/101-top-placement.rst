=============================================
101: top placement with scan and port buffers
=============================================

The top was placed against the partition's placement views (123.336 x
184.950 um) after three changes. The top flops are now swapped for their scan
twins and stitched into four chains by clock domain, ``link_rst_n`` and
``fabric_rst_n`` have an input delay of 0, and the AFE ports keep their port
buffers.

Before the reset delays, ``check_setup`` warned about both reset ports, which
fails sign-off's constrained check::

  Warning: There are 2 input ports missing set_input_delay.
    fabric_rst_n
    link_rst_n

The AFE buffers are needed because sign-off reads each partition as a block.
A port whose net meets only a block pin counts as a port without a buffer,
and the partition's own input cells are not seen.

The synchronizer pattern of the common scan step (``*u_*sync*.stage*``)
matches only synchronizer stages at the top, but the top names its pattern
per stage (``*u_*_sync.stage[12]$*``) and adds the link-alive flop. The swap
left 10 flops off the chains, and the chains hold 1,005, 1,005, 139 and 140
flops.

================= ============== ==============
placed, SS        before         run 101
================= ============== ==============
setup WNS         +18.1 ps       +23.4 ps
setup TNS         0.0 ps         0.0 ps
hold worst        +9.6 ps        +49.2 ps
standard cells    8,999          9,912
cell area         1,408.5 um2    1,676.0 um2
SLVT share        2.6%           2.1%
check_setup       2 warnings     clean
================= ============== ==============

``signoff run signoff/canceller.toml --early`` on the placed DEF first ended
in SIGNOFF FAIL: the partition had no typical or fast view yet, and the sdc
check found no driver or load for the ports::

  fail driver/func: adapter_tx_data[0], ... driven by BUFx2_ASAP7_75t_R, and
       no [[timing.port]] gives its driver
  fail load/func: adapter_rx_data[0], ... no [[timing.port]] gives load_ff

The sign-off configuration now gives the drivers and the load of the
constraints, and the views folder is a variable. With typical and fast views
written from the partition's placed database, the early run ended in SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed. These
figures rest on an ideal clock and on the partition's placement views, so
they are estimates.
