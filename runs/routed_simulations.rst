Netlist simulations of the routed levels
========================================

The scan shift, four-state reset and clock-switch simulations were run again
on the routed netlists with their clock trees and hold buffers
(``make signoff-sims``): the partition's ``final.v`` (sha256 ``eba44092``)
and the top's ``final.v`` (sha256 ``f15042ef``, the layout that had the whole
sign-off run), both built from the RTL as frozen at d7d5fb6.

The reset simulation had failed on the placed partition under traffic, with
the aligner's state unknown after its first compare. That compare read the
window's low half before any word had been loaded into it. The aligner now
compares only once the low half holds a received word, and the routed
partition shows no unknown control output.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed netlists
     - Routed netlists
   * - scan chains shifted, partition and flat top
     - 4 and 40, none failed
     - 4 and 40, none failed, longest 969 flops
   * - unknown control outputs under traffic, partition
     - 3,428 unknown values in 700 samples of 7 outputs
     - none in 700 samples
   * - unknown control outputs under traffic, top
     - none in 702 samples
     - none in 702 samples
   * - shortest switch phase, unit delays
     - 500 ps
     - 500 ps
   * - slowest switch, unit delays
     - 11,929 ps
     - 11,926 ps
   * - shortest phase and DCD at SS
     - 492 ps, 8 ps
     - 486 ps, 14 ps
   * - shortest phase and DCD at FF
     - 496 ps, 4 ps
     - 495 ps, 5 ps

The pulse limit of 500 ps is judged at unit delays, where it holds. At the
corners the cells' unequal rise and fall narrow one phase of every clock,
switch or not, and the routed clock trees add their own buffers to the path,
which is why the distortion grew from 8 to 14 ps at SS. Every switch
completes within 16 ns, eight cycles of the slower clock, in all three runs.

Not run: scan capture, and the corner runs from timer-written delays with
wire loads (the corner runs take each cell's slowest arc at a fixed slew and
load).
