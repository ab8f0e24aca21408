=======================================
013: sign-off timing and port buffers
=======================================

Run 013 was the first routed partition. Sign-off's slack and electrical
checks on it (``--only slack,electrical``) gave +37.6 ps of setup slack at
SS and +12.3 ps of hold slack at FF, with every slack item passing, but
failed one electrical item::

   fail port_buffers: 177 ports meet logic with no buffer or pad between:
        afe_rx_sample[10], afe_rx_sample[11], afe_rx_sample[12], ... and 172 more

Repair had put buffers on some ports for slew or timing and left the rest
straight on logic. Global placement now puts a buffer on every switching
input and output (201 inputs and 126 outputs, the clock aside) before the
repairs. The scan chain check and the floorplan fault test were taught to
pass the buffer at each scan input.

=================== ============== ==============
sign-off            run 013        run 014
=================== ============== ==============
setup slack, SS     +37.6 ps       +39.4 ps
hold slack, FF      +12.3 ps       +10.7 ps
port buffers        177 missing    passed
=================== ============== ==============

The flow's own report on its extraction read -10.4 ps of hold at FF in run
014 (input ports such as ``cfg_capture_wire[0]``), where sign-off read
+10.7 ps. The flow's figure comes from one session with both corners loaded
and its own extraction, so sign-off's is the one we go by, but the 21 ps
between them is not explained yet.
