Integrating Hummock-ATG
=======================

Hummock-ATG is placed eight times on the interconnect validation die, one copy at each injection point of the mesh. This note gives what the chip needs from its surroundings and what it may assume about the block. The ports and registers are specified in the interface document (Hummock-ATG interface), and the block's own budgets are derived in the plan (Hummock-ATG plan, Timing budgets).

Clocks and resets
-----------------

``aclk`` comes from the mesh stop's clock and runs at 900 MHz. ``rclk`` is the ring clock at 100 MHz and has no phase relation to ``aclk``. Both resets are synchronous and active low. ``aresetn`` must come from a register of the mesh stop clocked by ``aclk``, within the 400 ps input budget, and ``rresetn`` from the ring controller within the ring's 5 ns budget.

The mesh stop must reset its own side of the AXI port with ``aresetn``, and must release ``aresetn`` only when it holds none of this port's transactions. After a reset the block has no record of earlier requests, so a response that the mesh still delivers after the release would be taken as an error or, worse, as the response to a new request of the same ID. The same holds after a time-out: the block then refuses to start until ``aresetn`` has been applied.

Port timing
-----------

=========================== =============== ==================================================
ports                       outside budget  assumption
=========================== =============== ==================================================
``m_axi_*``, ``aresetn``    400 ps          the mesh stop is adjacent, driven by BUFx4, 10 fF
``link_in``                 610 ps          the west neighbour's link register and wire
``link_out``                500 ps          the east neighbour's wire and link register
``ring_*``, ``rresetn``     5 ns            ring wiring between nodes
``scan_*``                  5 ns in shift   static in functional operation
=========================== =============== ==================================================

Budgets count from the mean clock arrival at the block's registers. Every AXI output comes straight from a register.

Abutment and the mesh link
--------------------------

The link's 288 bits enter on the west edge and leave on the east edge, bit i at the same height on both edges, and the block adds exactly one ``aclk`` cycle. Copies placed side by side, translated and not mirrored, therefore join ``link_out`` of one copy to ``link_in`` of the next without crossing wires. The link registers have no reset.

Register ring
-------------

Every copy is a node of one register ring. A copy is addressed by its position: a request frame carries a hop count, and each node passes a request on with the count less one until the count reaches zero at the target. The controller therefore reaches the first node after it with hop 0, the second with hop 1, and so on. Each node adds two ``rclk`` cycles, so a frame returns to the controller after 16 cycles on a ring of eight nodes. Responses pass through the remaining nodes unchanged.

Power
-----

The supplies ``VDD`` and ``VSS`` are the M7 straps of the block's grid, which the chip grid must contact from above through its own connection to M7. Nothing of the block lies on M8 or M9, which the die's stack does not have. The block's static drop limit of 3% per rail is its own share. The chip grid's drop to the straps comes on top of it, so the chip must budget its own part separately. Static drop is analysed with 2 mW per SRAM macro.

Scan
----

There are eight chains from ``scan_in[k]`` to ``scan_out[k]``, seven on ``aclk`` and one on ``rclk``. Every scan flop passes its inverted state on, so a chain of n flops inverts n times. In shift mode the tester drives both clock pins at 10 ns with ``scan_en`` at 1. The chain order and lengths are written by the flow into the build folder with each layout.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/``: the GDS (``hummock_atg.gds``), the abstract LEF, a Liberty model for the slow and for the fast corner, the netlist, the SPEF and the functional SDC. Each Liberty model is written in a session with only its own corner loaded, because with both loaded the fast model takes the slow corner's clock-to-output delays and hides hold misses at the top. The models hold the clock tree's insertion delay and no source latency.

The models are timed with the project's SDC, which gives every input port the driving cell of the specification (BUFx4). That driver's delay is counted into each input arc, so the top should either drive the ports with no stronger cell or read flat timing from the netlist and SPEF. The SRAM macros have only a typical timing view, so arcs through them are estimates in both models.

Status
------

The block is not signed off yet. What has been run and what is open is listed in the README's table of targets and in ``signoff/pending``.
