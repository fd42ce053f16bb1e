Routed top
==========

The top went from its placed database through scan stitching, the clock tree,
routing and GDS. The first routes left 300 to 800 router violations; the layout
of commit ``e0d742f`` (with the GDS fix of the following commit) routes with
none. Each cause was read off the global router's congestion report, the
detailed router's list of places and the DEF, and fixed in the floorplan.

Causes and fixes
----------------

**SRAMs across the region.** The four SRAMs stood in two columns over nearly the
full height of the top region. They block M2 to M4, so every horizontal wire across
the region had M6 alone over 67 of its 85 um, and global routing overflowed (919
gcell edges over capacity, 661 of them on M6). The SRAMs now stand in one row
along the region's south edge, in two pairs whose pin edges face each other across
26 um of logic, and the row ends short of the region's east edge, where every wire
to tile 0 passes. The region grew from 100 to 120 um, and the candidate outputs
moved to the south edge under the FIFO pair.

**Write-mask ties.** Repair makes one tie cell for each of the 256 write-mask pins,
after the fences are drawn. The ties joined no fence, and legalization pushed them
out of the top region to its east edge, 50 to 100 um from their pins, so that 256
wires crossed the region. One tie now serves each SRAM, inside the fence.

**SRAM pin sites.** The detailed router stopped with about 300 violations, all at
the pin edge of one SRAM: "pins or wires hemmed in by obstructions or supply
wires". The macro's signal pins are 24 nm wide at its edge, with its own M4 supply
rails 48 nm inside. Where an M5 track crossed a pin, the router dropped a via on it
whose M4 pad broke spacing to those rails; the SRAMs whose pins no track crossed
routed clean. Each SRAM now stands on the nearest site whose pins no M5 track
crosses, and the straps of the SRAMs' own grid keep half a micron off their edges.

**Port column.** A 15 um column east of tile 7 held the 320 port buffers of
``thru_out`` and ``scan_out`` and left about 100 spacing faults there; it is 25 um.

**Via names in the GDS.** Sign-off's ``lvs`` found the tile "not drawn as in its
library": the tile's and the top's layouts define via cells under the same names
with other shapes, and the merge kept one of each, which redrew 7,084 of the
tile's M4 shapes. The tile's own cells are now renamed before the merge.

=============================  ================  ==============
figure                         first route       now
=============================  ================  ==============
global route overflow (edges)  919               0 at the end
router violations              637               0
top region                     100 um            120 um
die                            1,190.9 x 96.4    1,237.7 x 97.7
setup, flow's timing (SS)      -90.1 ps          -104.0 ps
hold, flow's timing (FF)       +2.5 ps           +5.2 ps
=============================  ================  ==============

Open
----

The top's own logic misses setup by 104 ps at SS (worst from
``u_readout.offer_index`` to ``u_readout.offer_entry``), and flat timing adds the
duplication bus into tile 0 (-61.8 ps, its 120 um crossing of the wider region)
and tile 7's lockup latch to ``scan_out`` (-32.1 ps). These are listed in
``signoff/pending`` and are the next milestone's closure work. The clock tree is
the tree builder's; the skew across the hierarchy is 62.7 ps at SS, within the 120
ps allowed, so the hand-built trunk of the plan has not been needed yet.
