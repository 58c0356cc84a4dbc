Resolver integration notes
==========================

These notes are for the chip team that places eight resolvers. The ports and
registers are given in the resolver interface document, and the floorplan in
the resolver specification.

Outline and neighbour
---------------------

The resolver is an L. The south-east quarter of its bounding rectangle (x
above a quarter of the width, y below a third of the height) is the queue
manager's descriptor block. The resolver puts no cell, wire, via, pin or
supply strap there, on any layer, so the descriptor block may use every layer
in it.

Clocks
------

``aclk`` must be divided from ``clk`` so that its rising edges coincide with
every other rising edge of ``clk``. The two clocks reach the block on separate
ports, and the skew between them at the block's ports must be at most 20 ps
in either direction. The block's constraints add those 20 ps to the setup and
hold uncertainty of every path between the two clocks, in A0 and B0. A larger
skew breaks hold on the crossings at any frequency.

Both clocks run at 100 MHz in phase from the tester in shift mode. The
block's shift-mode constraints do not hold ``scan_en``. It is timed from its
port like any other input, with the shift budget of 3 ns each way, to every
flop's SE pin and every clock gate's TE pin. Functional mode holds it at 0.

Resets
------

Each reset must be held for at least two ``aclk`` cycles. A master on the
AXI4-Lite port must hold its valid signals low while ``s_axi_aresetn`` is low.
The resets may be applied alone or together. Table contents survive both, so
software needs to rewrite only what a lost command carried: commands queued
when ``s_axi_aresetn`` falls are lost.

Port timing
-----------

Inputs on ``clk`` arrive at most 350 ps after the clock at the block's
registers (mean arrival), and outputs on ``clk`` leave at least 450 ps before
the next edge. AXI4-Lite ports have 900 ps each way against ``aclk``. In shift
mode every port has 3 ns each way. Every input is driven as by a BUFx4 cell,
and every output drives 5 fF.

``rst_n`` reaches ``req_ready`` through one gate, with 79 ps between the two
ports in the block's budget, so ``req_ready`` must be read at the neighbour
by a register placed near the pin.

Steppings and views
-------------------

Both steppings are delivered, A0 and B0, each as a routed database, DEF,
GDS and netlist under ``final/`` of its build folder (``build/resolver`` and
``build/resolver_b0``). ``make views`` writes beside them, under
``views/``, a LEF abstract, a Liberty view at SS, TT and FF, the SPEF of
the sign-off extraction rules and the constraints of each mode as the timer
read them. The two steppings have the same ports, pin places, outline and
clock tree, and their views differ only in timing.

LEF cannot describe an L, so the abstract blocks the whole bounding
rectangle on every layer, the notch included. The descriptor block's
placement in the notch takes the outline from the DEF or the GDS, where the
notch is empty.

The Liberty views carry the clock tree's insertion delay in their arcs, with
the few picoseconds of the BUFx4 that the block's constraints assume on every
input port, clock ports included.

Power
-----

The block's supply pins are its M7 straps. Its static drop limit of 3% per
rail at SS is shared with the chip's grid, since the two drops add, so the
chip team and the block agree on the block's share before chip sign-off.

Software
--------

Software should:

* place a group's members at consecutive adjacency indices, and spread the
  next hops that carry most traffic over the four banks (index bits [1:0]);
* write a fence after freeing an encapsulation or adjacency record, and wait
  for ``STATUS`` bit 0 to clear before giving the record to another
  subscriber;
* change the source MAC only while no lookups run, because its two registers
  are written one after the other and a lookup between the two writes sees a
  mix.
