Duplication bus into tile 0
===========================

The first placements of the top with the committed constraints missed setup on
the duplication bus: 26 bits of ``thru_in`` into tile 0 at -20.7 ps (TNS -462 ps),
all other paths met.

Cause
-----

The port budget gives 370 ps outside the block, so 740.7 - 370 - 22 = 349 ps are
left from the ``thru_in`` pin to tile 0's bus register. The pins stand on the
die's west edge, and the wire crosses the 100 um top region before it enters tile
0. The tile's own budget for ``thru_in`` was the lane hop's 190 ps, which let the
tile's placer put the bus registers at mid-width. The tile's timing view then took
253 to 270 ps from its ``thru_in`` pins to those registers, so the top had under
100 ps for 110 um of wire and its buffers.

Fix
---

``thru_in`` now has its own input delay in the tile's constraints, 518 ps, which
leaves 200 ps inside the tile. The tile's 600 ps output budget on ``thru_out``
already pulls the bus registers toward the east edge, so the two agree, and the
tile-to-tile hop on the bus (register, wire to the east pin, channel, wire to the
next register) still fits one cycle with room.

=============================  ==============  ==============
figure (SS, ideal clocks)      before          after
=============================  ==============  ==============
tile placed WNS / TNS          +8.8 / 0 ps     +6.8 / 0 ps
tile worst hold                +4.9 ps         +3.6 ps
top placed WNS / TNS           -20.7 / -462    +38.3 / 0 ps
top worst hold                 +20.5 ps        +6.1 ps
=============================  ==============  ==============

The top's worst path is now inside the readout, from ``u_readout.offer_index`` to
``u_readout.offer_entry`` (+38.3 ps). Not checked here: the clock tree, routing and
the fast corner, which will move every figure.
