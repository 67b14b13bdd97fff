First synthesis and tile count
==============================

We synthesized the tile at 889 ps with the slow-corner libraries as soon as
every unit compiled, to size the tile and choose ``TILES``.

The first full tile came to 36,547 cells. Most of the excess was the front
end, which had three FP32 subtractors, three rotation row units and three
reciprocal units, one for each axis, at 17,473 cells. A tile only needs a new
front end every 8 cycles, so the front end was rescheduled to share one
subtractor and one pipelined row unit across the axes. That cost three cycles
of latency (done 11 cycles after start instead of 8) and halved the front end.

============================  ===========  ===========
figure                        before       after
============================  ===========  ===========
front end cells               17,473       8,608
front end flops               1,409        850
tile cells                    36,547       30,715
tile logic cells (size)       n/a          30,710
tile registers                8,469        8,093
tile area, um2                5,654        4,890
tile latency, cycles          22           26
============================  ===========  ===========

The sign-off size check on the tile netlist passed (``synth_cells`` 30,715
against 1.5 times the planned 52,000).

Tile count
----------

With the top at about 19,900 cells (including one node-bus register copy per
group of four tiles), sixteen tiles give about 511,000 cells and twelve give
about 388,000. Twelve tiles come nearer the planned 431,000, so ``TILES`` is
12 and the block sustains 1.5 node tests per cycle. A tile would have to come
under about 29,500 cells for sixteen to be nearer. The specification's
throughput goal of 1,990 per kilocycle assumes sixteen tiles and stays open.

Not checked here: the counts are synthesis estimates; placement adds
buffers, taps and repair cells.
