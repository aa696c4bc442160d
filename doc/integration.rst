Minium-DBE integration guide
============================

Minium-DBE (``minium_dbe``) is one flat ASAP7 block. It sits between the four-lane
cross-link PHY on its west edge and the payload buffer on its east edge. The
host write path (descriptors) and the NAND back end (acknowledgments) reach it on
the south edge, and the control processor reaches it over AXI4-Lite on the north
edge. This guide covers what the chip around it must provide. The ports,
register map and transfer rules are in the interface document, and the plan
behind the numbers is in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 1.0 GHz
     - adapter PLL
   * - ``cfg_clk``
     - 500 MHz
     - ``core_clk`` divided by two outside the block, rising edges aligned at the pins
   * - ``lane_rclk0`` .. ``lane_rclk3``
     - 781.25 MHz, within 100 ppm
     - recovered by the PHY, asynchronous to ``core_clk`` and to each other
   * - ``test_clk``
     - 100 MHz
     - tester, used in scan shift only

Paths between ``core_clk`` and ``cfg_clk`` are timed inside the block as one
core period, with no synchronizers, so the two clocks must come from the same
source and reach the pins aligned. Any offset between them at the pins is taken
out of those paths, and the block's own margin for it is the 30 ps of setup
uncertainty. The lane clocks cross into ``core_clk`` through synchronizers and
need no relation to it, except that each must be slower than ``core_clk``. The
elastic buffers rely on this to never overflow for rate.

Each of the six clock domains has a clock select at its root that passes
``test_clk`` when ``test_mode`` is 1. The selects are the top-level instances
``u_core_clock_mux``, ``u_cfg_clock_mux`` and ``u_lane0_clock_mux`` to
``u_lane3_clock_mux``.

Resets
------

Every reset pin is active low and asynchronous. Each one is sampled by a
three-flop synchronizer on its own clock, so it may be asserted and released at
any time. The clocks listed below must run for the whole time the reset is low,
because every flop is cleared synchronously.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Clocks that must run
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - ``core_clk``, ``cfg_clk`` and all four lane clocks
   * - ``laneN_rst_n``
     - 16 ``lane_rclkN`` cycles
     - ``lane_rclkN`` and ``core_clk``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - ``cfg_clk``

The core reset pin is also fed to each lane's synchronizer, so it clears the
write side of every elastic buffer as well as the core domain. That is why the
lane clocks must run during a core reset. After any lane's reset is released in
its own domain, the read side of that lane and the deskew wait until the release
has been seen through a synchronizer on ``core_clk``. A lane reset alone
therefore clears that lane's receiver, its elastic buffer and the deskew, and the
link realigns. The cfg reset clears only the AXI4-Lite interface, and the
engine keeps running.

At power-up we recommend holding all six reset pins low together for at least
32 core cycles with every clock running, and then releasing them in any order.

A transfer in flight at a port when its domain enters reset is lost. Ready and
valid outputs fall one cycle before the logic behind them is reset, so no
handshake completes while that logic is in reset, but the source must still
repeat anything it had not seen accepted.

Bring-up sequence
-----------------

After ``core_rst_n`` rises, the core leaves reset three core cycles later and
then sweeps its three register files for 128 cycles. During reset and sweep,
``desc_ready`` and ``nack_ready`` are low, and ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are held low, so an AXI access issued then
simply waits. Once the sweep has ended, software must:

1. Quiesce the NAND back end and the peer, so that no acknowledgment issued
   before the reset can still arrive.
2. Write 1 to ``CONTROL`` bit 0 (address 0x004, byte strobe 0 set) to set
   ENABLE. Writing 0 has no effect, and only a core reset clears the bit.
3. Optionally, write 1 to ``CONTROL`` bit 1 to clear the counters and
   ``LOST_INFO``.

Until step 2, NAND acknowledgments and acknowledgment flits are accepted,
discarded and counted in ``DISABLED_DISCARDS``, and descriptors are not
accepted. The link locks on its own once the peer sends two aligned alignment
flits, and ``STATUS`` bit 2 shows the lock. Software can poll ``STATUS`` bit 1
(sweeping) and bit 0 (enable) to follow the sequence. For example, a driver
that releases ``core_rst_n`` and then reads ``STATUS`` sees its read held for
about 135 core cycles, and then reads 0x00000000 or 0x00000004 (enable 0,
sweeping 0, link locked or not).

An AXI access already accepted when a core reset begins is answered with SLVERR
and has no effect. Each access is held one ``cfg_clk`` cycle after it executes
so that the synchronized core reset can show; see the register interface in
the interface document for the exact window.

Port timing
-----------

Every port is driven by, or feeds, a flop next to its pin. The budgets below are
the delays that the outside world may use, counted from the mean arrival of the
clock at the block's registers, except for the lane inputs, which are counted
from the lane clock at its pin. The block is timed with a ``BUFx2_ASAP7_75t_R``
driving each input and a 5 fF load on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``laneN_data``
     - ``lane_rclkN``
     - valid from 50 ps to 450 ps after the lane clock edge at the pin
   * - ``flit_valid``, ``flit_data``
     - ``core_clk``
     - 400 ps of output delay
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``core_clk``
     - 450 ps of input and output delay
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``core_clk``
     - 500 ps of input and output delay
   * - ``nack_valid``, ``nack_data``, ``nack_ready``
     - ``core_clk``
     - 550 ps of input and output delay
   * - ``s_axi_*``
     - ``cfg_clk``
     - 1.0 ns of input and output delay
   * - reset pins
     - none
     - asynchronous, no requirement

As an example, a completion output leaves its flop with at most 550 ps of the
1.0 ns core period used inside the block, and the payload buffer has the
remaining 450 ps to capture it. The minimum delays are zero in both directions.
The block meets hold for inputs that change right at the clock edge, and its
outputs may change right after the edge, so a receiving flop's hold time must be
covered outside.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``lane0_*`` to ``lane3_*`` and ``lane_rclk0`` to ``lane_rclk3``, lane 0 to the north, each lane's pins in the middle of its region
   * - east
     - ``flit_*``, ``cpl_*``
   * - south, west third
     - ``desc_*``, ``nack_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south, middle
     - ``core_clk``, ``core_rst_n``, ``test_clk``
   * - north, west third
     - ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``

The block routes signals on M2 to M7 (M1 holds only the cells' pins and rails),
within the M1 to M7 of the specification, and its top grid on M8 and M9 carries
the supply pins, so chip-level signals should be routed around it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``shift``
     - 1
     - 1
     - ``test_clk`` at 100 MHz in every domain

There are 13 chains, each inside one clock domain. Chains 0 to 7 are in the core
domain, chain 8 in the cfg domain and chains 9 to 12 in lanes 0 to 3, on
``scan_in[N]`` and ``scan_out[N]``. The chains are stitched in the layout, so the
RTL drives ``scan_out`` low and leaves ``scan_in`` and ``scan_en`` unconnected.
Shift timing is budgeted at 0 to 3.0 ns of input and output delay against
``test_clk``. Only the shift mode is defined; there is no capture mode.

In the routed layout of run r08, chains 0 to 6 hold 2,312 flops each and chain 7
2,309, chain 8 (cfg) 60 and chains 9 to 12 (lanes) 308 each, 19,785 in all.
ASAP7's scan flop has only an inverted output, and the stitching inverts at
every flop, so a chain passes its data inverted when its length is odd: chain 7
is the one that inverts. The own ``scan-shift`` check shifts a pattern through
every chain of the routed netlist. In shift mode ``test_clk`` reaches the core
root mux through a pin buffer and one trunk buffer, and the lane and cfg root
muxes through a group buffer and delay buffers chosen so that the mean arrival
of each group's flops is within 15 ps of the core flops' (run r08: cfg 4.1 ps and
the lanes 13.4 ps early on average, lane 0 21.4 ps).

Power
-----

Measured by the sign-off command's power check on the routed block of run r08,
with the activity of the bench's workload run at 1.0 GHz on the final netlist
(no glitches, since the simulation has no cell delays):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total
     - 125.4 mW
   * - of which the macros' Liberty views
     - 61.9 mW (2.8 mW a context bank, 5.5 mW a register file)
   * - of which the macro budget that the specification adds
     - 30 mW (1.5 mW a bank, 2.0 mW a register file)
   * - leakage of the standard cells and macros
     - 2.5 mW
   * - static drop, ideal supplies on every M9 strap
     - VSS 2.94%, VDD 2.37% (limit 3%)

The macros' figures rest on the kit's abstract models and are estimates. The
register files draw well over their 2.0 mW budget in those models, and the
drop on VSS beside them is the block's worst; M7 straps every 10.8 um per net
keep it under the limit. A chip grid that feeds the block through fewer points
than every M9 strap should check its own drop on top of the block's.

Open items
----------

* The sign-off command's mutant check cannot simulate two of the modules (a
  fault of its mutant flow); the project's own hand-mutant check stands in.
* No capture mode is defined for scan.
