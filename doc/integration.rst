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

Port timing in the Liberty view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views state every arc against the clock edge at the block's clock
pin, and carry the block's own clock tree as min and max clock tree paths
(``core_clk`` 270 ps to 391 ps at SS in run r13, over the range of its tables).
The chip must time them with propagated clocks. With an ideal clock, OpenSTA
takes that tree out of every arc, and the clock-to-output of ``desc_ready`` then
read 34 ps instead of 416 ps (run r08).

The table compares the slow view of run r13 with flat timing of the same ports
in the routed design (netlist, SPEF and the functional SDC on the kit's SS
libraries). Setup is how long before the capturing edge at the pin an input must
be at the port, hold how long after the edge it must stay, and clock-to-output
when an output arrives at its port with the 5 fF load. The second column is the
view behind the SDC's input drivers and 5% cell derates, as a chip would time it,
and the fourth is the flat timing without derates. Figures are in ps, and
neither side counts clock uncertainty.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - View
     - View, drivers and derates
     - Flat
     - Flat, no derates
     - Flat minus view
   * - ``desc_valid``
     - setup to ``core_clk``
     - 76.9
     - 78.1
     - 78.5
     - 49.1
     - +1.6
   * - ``desc_valid``
     - hold to ``core_clk``
     - 177.7
     - 180.2
     - 175.7
     - 152.4
     - -2.0
   * - ``nack_valid``
     - setup to ``core_clk``
     - -66.3
     - -64.3
     - -63.7
     - -86.7
     - +2.6
   * - ``desc_ready``
     - clock to output, max
     - 432.2
     - 464.4
     - 465.6
     - 443.4
     - +33.4
   * - ``desc_ready``
     - clock to output, min
     - 403.9
     - 392.1
     - 391.9
     - 412.5
     - -12.0
   * - ``flit_valid``
     - clock to output, max
     - 412.1
     - 443.3
     - 444.5
     - 423.4
     - +32.4
   * - ``cpl_valid``
     - clock to output, max
     - 439.9
     - 472.5
     - 473.5
     - 451.0
     - +33.6
   * - ``lane0_data[0]``
     - setup to ``lane_rclk0``
     - 106.6
     - 110.5
     - 111.3
     - 94.6
     - +4.7
   * - ``lane0_data[0]``
     - hold to ``lane_rclk0``
     - -32.0
     - -35.4
     - -33.0
     - -49.0
     - -1.0
   * - ``s_axi_awvalid``
     - setup to ``cfg_clk``
     - 94.5
     - 98.5
     - 99.3
     - 66.4
     - +4.8
   * - ``s_axi_rvalid``
     - clock to output, max
     - 433.5
     - 467.1
     - 466.9
     - 444.7
     - +33.4

The clock-to-output arcs are written without the SDC's input drivers and without
on-chip variation, because the chip's own drivers and cell derates apply to them
as to any cell. With both put back, the view is within 1.2 ps of the flat timing.
The setup and hold arcs already hold most of the block's derates (without them
the flat setup of ``desc_valid`` falls from 78.5 ps to 49.1 ps). Their setup is
up to 4.8 ps smaller than the flat timing needs, and within 0.8 ps of it once the
drivers and derates are put back. Their hold is 1.0 to 2.0 ps larger than the
flat timing needs, but behind the drivers the lane hold reads 2.4 ps smaller, so
the chip should keep at least the block's 8 ps of hold uncertainty on these
clocks.

The views hold the functional mode only, and ``test_clk`` has no arc in them.
The reset inputs and ``scan_in`` carry setup arcs to the clocks of their
synchronizers and chains, and ``scan_out`` clock-to-output arcs. The SDC bounds
these ports with a maximum delay and no hold check instead, and the chip should
do the same. The 101 inputs that reach no cell (``desc_data[95:41]``,
``nack_data[23:15]``, ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
``s_axi_wdata[31:2]`` and ``s_axi_wstrb[3:1]``) have no arc.

Pins
----

Every pin is one 0.024 um by 0.084 um shape on its edge, on M4 for the west and
east edges and on M5 for the north and south edges, at least two tracks from its
neighbour. The order below is the frozen one of the layout settings (the
``pin_order_*`` lists and ``lane_pin_split``): the patterns in turn, and the
ports of one pattern in dictionary order, bit 0 first. Positions are the
abstract's of run r13, in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
     - Count
     - Span (r13)
   * - west
     - M4
     - lane 0: ``lane0_data[0]`` to ``[15]``, ``lane_rclk0``, ``lane0_rst_n``, ``lane0_data[16]`` to ``[31]``, south to north
     - 34
     - 134.796 to 137.964
   * - west
     - M4
     - lane 1, the same order
     - 34
     - 98.796 to 101.964
   * - west
     - M4
     - lane 2, the same order
     - 34
     - 60.396 to 63.564
   * - west
     - M4
     - lane 3, the same order
     - 34
     - 21.612 to 24.780
   * - east
     - M4
     - ``flit_data[0]`` to ``[127]``, ``flit_valid``, ``cpl_data[0]`` to ``[63]``, ``cpl_ready``, ``cpl_valid``
     - 195
     - 72.780 to 91.404
   * - south, west third
     - M5
     - ``desc_data[0]`` to ``[95]``, ``desc_ready``, ``desc_valid``, ``nack_data[0]`` to ``[23]``, ``nack_ready``, ``nack_valid``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[12]``, ``scan_out[0]`` to ``[12]``
     - 152
     - 90.828 to 105.324
   * - south, middle
     - M5
     - ``test_clk``, ``core_clk``, ``core_rst_n``, west to east
     - 3
     - 224.652 to 224.844
   * - north, west third
     - M5
     - ``cfg_clk``, ``cfg_rst_n``, then the 106 ``s_axi_*`` ports
     - 108
     - 95.052 to 105.324

In the abstract of run r13 every group follows this order, and the read-back
check passes on it. The supply pins are the M9 straps,
14 of VDD and 15 of VSS, 1.6 um wide at a pitch of 21.6 um per net across the
whole core.

Routing layers
--------------

The block routes signals on M2 to M7 (M1 holds only the cells' pins and rails),
within the M1 to M7 of the specification. Above M7 there is only the power grid:
M8 straps run east to west and M9 straps north to south, 1.6 um wide at 21.6 um
per net, and the M9 straps are the supply pins. In the GDS of run r13 their
shapes cover 13.3% of the outline on M8 and 14.4% on M9, so most of both layers
is empty. The abstract, however, obstructs every layer from M1 to M9 over the
whole outline, so a chip router sees no free track over the block and routes
chip-level signals around it. Routing over the block on M8 or M9 would need an
abstract that obstructs only the straps.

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

In the routed layout of run r13, chains 0 to 6 hold 2,320 flops each and chain 7
2,317, chain 8 (cfg) 60 and chains 9 to 12 (lanes) 308 each, 19,849 in all.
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

Measured by the sign-off command's power check on the routed block of run r13,
with the activity of the bench's workload run at 1.0 GHz on the final netlist
(no glitches, since the simulation has no cell delays):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total
     - 125.6 mW
   * - of which the macros' Liberty views
     - 61.9 mW (run r08: 2.8 mW a context bank, 5.5 mW a register file)
   * - of which the macro budget that the specification adds
     - 30 mW (1.5 mW a bank, 2.0 mW a register file)
   * - leakage of the standard cells and macros
     - 2.6 mW
   * - static drop, ideal supplies on every M9 strap
     - VDD 2.40%, VSS 2.32% (limit 3%)

The macros' figures rest on the kit's abstract models and are estimates. The
register files draw well over their 2.0 mW budget in those models, and the
worst VSS drop (2.32%) lies at the remote-bitmap file ``u_scanner.u_remote``.
The worst VDD drop (2.40%) lies at the core clock select ``u_core_clock_mux`` in
the middle of the die. M7 straps every 10.8 um per net keep both under the
limit. A chip grid that feeds the block through fewer points
than every M9 strap should check its own drop on top of the block's.

SRAM macro models
-----------------

The 19 macros are the kit's abstract SRAM models, and every figure that passes
through them is an estimate until real macros replace them.

.. list-table::
   :header-rows: 1

   * - Model
     - Use
     - What the kit gives
     - Figures that rest on it
   * - ``fakeram_256x64``
     - 16 context banks, single port
     - LEF of 16.72 x 42.0 um with M4 pins, one Liberty file for every corner, no layout
     - bank access and setup in every timing figure, 2.8 mW a bank, the drop beside the banks, 11,236 um² of macro area
   * - ``fakeregfile_128x64``
     - 3 bitmap and pointer files, two clocks
     - LEF of 8.36 x 33.6 um with M4 pins, one Liberty file for every corner, no layout
     - register-file timing, 5.5 mW a file, the worst VSS drop (2.32%, run r13), 843 um² of macro area

Because one Liberty file serves all three corners, the SDC gives the macros' own
delays 10% of derate each way. The GDS keeps both models as empty cells, placed
19 times, which sign-off takes as black boxes drawn by their LEF pins. The
chip's DRC and LVS must do the same until real layouts exist.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, and
``make check_views`` reads each of them back once with the open tools (OpenROAD,
OpenSTA and KLayout) through ``scripts/read_views.tcl`` and
``scripts/read_views.py``. ``HANDOFF_DIR`` names the views, ``VIEWS_OUT`` the
report folder and ``VIEWS_RUN`` the run for the table's heading. The check does
not build the views, and it fails on a missing view, on pin sets that differ
between views, on an outline that differs from the settings, and on a pin group
out of its frozen order. It was seen to fail on a LEF with ``desc_valid``
removed (the netlist, all three Liberty views and the GDS labels then each have
one pin more than the abstract) and on a missing FF view. On the views of run
r13, built by ``make handoff`` in the clean clone of commit ``02e1170``, it gives:

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Result (r13)
   * - ``minium_dbe.lef``
     - OpenROAD, after the kit's technology, cell and macro LEFs
     - class BLOCK, 314.064 x 159.570 um as the outline; 594 signal pins, one shape each on its edge; VDD (14 straps) and VSS (15 straps) on M9; obstructions on M1 to M9 over the whole outline; every pin group in the frozen order
   * - ``minium_dbe.v``
     - OpenROAD, linked against the kit's cell and macro LEFs
     - 594 ports equal to the abstract's pins in name and direction; 93,520 cells, 19 macros at their frozen instance names, 133,235 fill and decap cells, 6,666 taps; 101 inputs reach no cell
   * - ``minium_dbe_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - OpenSTA, one corner each, the cell placed in a wrapper
     - 594 pin bits in 49 ports (17 buses) and the supplies VDD and VSS, equal to the abstract; 977 arcs at every corner (238 setup, 215 hold, 500 clock-to-output, and period, pulse width and clock tree paths for the six functional clocks); every budgeted port that reaches a cell has its arcs; all 250 outputs have a clock-to-output that falls from SS to TT to FF (``desc_ready`` 432.2, 313.8 and 247.8 ps at 5 fF)
   * - ``minium_dbe.spef``
     - OpenSTA, on the netlist with the kit's SS libraries
     - every net with a load annotated; 324 nets that only have their driver (unused carry and macro outputs) have none
   * - ``minium_dbe_func.sdc``
     - OpenSTA, on the netlist and SPEF, behind the tree
     - the 64 command lines of ``constraints/func.sdc``; the flat timing of the table above
   * - ``minium_dbe_shift.sdc``
     - OpenROAD, on the netlist with the SS libraries, without parasitics
     - the 25 command lines of ``constraints/shift.sdc``; ``test_clk`` is the only clock
   * - ``minium_dbe.gds``
     - KLayout
     - one top cell ``minium_dbe`` with a bounding box equal to the outline; drawn layers up to M9 with shapes on every metal; no empty cell but the two macro models; 594 pin labels on the abstract's pins and layers, and VDD and VSS on M9

The SDC copies are compared with ``constraints/`` by their commands only, since
comments there may change without a new layout. Not read back: the shift mode
is not timed on the views, the TT and FF views are not compared with flat
timing, the SPEF is checked for annotation and not for its values, the GDS gets
no DRC or LVS here (sign-off runs them on the routed design), and the abstract
has no antenna data to read. The views have no power data, so the power figures
above come from the sign-off run and not from a view.

Open items
----------

* No capture mode is defined for scan.
* The abstract obstructs M8 and M9 over the whole outline, though the grid
  covers only 13.3% and 14.4% of them (run r13). Chip routing over the block
  needs a new abstract and a DRC check against the straps.
* The Liberty views' setup arcs are up to 4.8 ps under the flat timing (run
  r13, ``s_axi_awvalid``), and behind the SDC's drivers the lane hold arc is
  2.4 ps under it (``lane0_data[0]``).
* Hold at FF is +8.5 ps inside the block (run r13, a scan-chain step in bank 9).
  Flat timing of a chip has read hold inside a block 4 to 6 ps worse than the
  block alone, which would leave 2.5 to 4.5 ps.
* The TT and FF views, the shift mode and the SPEF's values were not compared
  with flat timing (Hand-off views).
* The SRAM models have no layout, and every macro timing, power and drop figure
  is an estimate.
