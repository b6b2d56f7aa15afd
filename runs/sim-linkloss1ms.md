Long case linkloss1ms and the DELAYF model
==========================================

The long case linkloss1ms removes link 3's signal for 1 ms and returns it
with a new phase. The link relocked in time, but about 230 us later a bit
error corrupted a packet and the link retrained, so the case failed with
36 errors.

The tap grading in link_rx showed every tap from about 80 upward dirty at
all three boundaries, whatever the phase. The DELAYF model delayed its
input with an intra-assignment delay, which Verilator treats as inertial.
Once the delay passed one bit time (tap 80, 2.0 ns) every edge was lost,
so the receiver saw only one UI of its 128 taps. After the relock the
clean run was cut off at tap 79 and the receiver settled on tap 59, 475 ps
from the true eye centre at tap 78. The lane's 359 ps wander then moved
the phase by about 470 ps before the failure at 1.614 ms.

The model is now a transport delay, a queue of pending edges, which both
Verilator and Icarus run the same way. ``sim/ecp5/tb_ecp5_models.sv`` sends
2 ns bits through the top tap. The old model lost 18 of its 20 edges there,
and the new one passes. A second testbench fault followed: after the
near-end restart the far end's framing moves 2 UI later, and the checker
declared the comma missing before the moved comma could be seen. It now
waits up to the 8 ns latency bound past the due comma.

=====================  ======================  ==========================
                       before                  after
=====================  ======================  ==========================
linkloss1ms            FAIL, 36 errors         PASS
link 3 data again      relocked, then retrain  1,401 us after the loss
other seven links      lossless                lossless
latency spread         --                      -119 to +1,599 ps
=====================  ======================  ==========================

The design was not changed for this case. link_rx still centres a clean
run that the end of the tap range cuts off, up to about 200 ps from the eye
centre. Top-level runs are slower with the transport model, by about half
again, which was not measured cleanly.
