Titawin-RLX interface
=====================

Titawin-RLX computes single-source shortest paths over a graph of 8,192
vertices. The host loads a configuration packet on edge lane 0, answers the
engine's fetch requests with adjacency lists on the edge lanes, and receives
every final distance on the request/result stream. This document gives what
is seen at the ports of the engine (``rlx_engine``) and of the hardened tile
(``rlx_tile``), and the outcome wherever two requests can meet on one
address or resource.

Numbers and names
-----------------

A vertex id is 13 bits. Bits 12:10 give the owning tile, bits 9:2 the row in
the bank, and bits 1:0 the bank.

Distances are 32-bit unsigned. All ones (``0xFFFF_FFFF``) is infinity. A
source distance plus an edge weight saturates at ``0xFFFF_FFFE``, so a
reached vertex never reads as unreached. The source starts at distance 0.

The window bound is formed and compared in 33 bits. It is the engine
minimum (over every flagged or queued vertex, infinity when there is none)
plus delta. An improved vertex is queued when its new distance is below the
bound, otherwise it stays flagged until a bank sweep admits it.

Engine ports
------------

============== ===== ===== ========== =========================================
port           dir   width clock      function
============== ===== ===== ========== =========================================
core_clk       in    1                core clock, 1.111 ns
noc_clk        in    1                lane clock, 1.000 ns, asynchronous
rst_n          in    1     (async)    reset, active low
edge_tdata     in    512   noc_clk    lane k in bits 64k+63:64k
edge_tvalid    in    8     noc_clk    one per lane
edge_tlast     in    8     noc_clk    repeats the list-end bit of tdata
edge_tready    out   8     noc_clk    one per lane
req_tdata      out   64    core_clk   fetch requests and the distance dump
req_tvalid     out   1     core_clk
req_tlast      out   1     core_clk   last beat of the dump
req_tready     in    1     core_clk
status_busy    out   1     core_clk   a run is in progress
status_done    out   1     core_clk   the last run ended and its dump is out
status_error   out   1     core_clk   sticky error, see below
scan_en        in    1                scan shift enable
scan_in        in    11               scan chain inputs
scan_out       out   11               scan chain outputs
============== ===== ===== ========== =========================================

Every stream follows AXI4-Stream rules: a beat transfers on a rising edge
with ``tvalid`` and ``tready`` both high, and ``tvalid`` never falls before
the beat transfers.

Edge lane beats
---------------

A lane carries three kinds of 64-bit words. The kind is coded in ``tdata``
because the edge buffer stores ``tdata`` alone, and ``tlast`` repeats bit 62.

====== ============================================================
bits   edge word (bit 63 = 0)
====== ============================================================
63     0
62     list end: the last word of one adjacency list
61     empty list: sent only for a vertex without edges, it carries no
       edge and only ends the list
60:45  zero
44:32  destination vertex
31:0   edge weight
====== ============================================================

====== ============================================================
bits   configuration word (bit 63 = 1), lane 0 only
====== ============================================================
63     1
62     packet end (``tlast`` repeats it), no effect in the engine
61:60  zero
59:56  register number
55:32  zero
31:0   value
====== ============================================================

The configuration registers are:

========= ======== ==========================================================
register  name     function
========= ======== ==========================================================
0         DELTA    window width, 32 bits, must be at least 1
1         SOURCE   source vertex, bits 12:0
2         START    any value starts a run. An accepted START copies DELTA and
                   SOURCE, and writes during a run apply to the next START.
========= ======== ==========================================================

Other register numbers are ignored. Each configuration word acts when it is
decoded, so a packet is only a convention. A typical packet is DELTA, SOURCE
and START, with bit 62 set on START. A configuration word may come between
any two words of lane 0, inside an adjacency list too. A list of edges ends
with bit 62 on its last edge.

A tile reads at most one word a ``core_clk`` cycle from its lane, and
configuration words at exactly one a cycle. A START that the lane takes
right behind N configuration words, on consecutive ``noc_clk`` cycles, is
therefore decoded N cycles later than the first of them would be. Its
latency (see Run sequence) counted from that first word's transfer grows by
exactly N, and counted from the START's own transfer by about N/10, because
the lane takes a word every 0.9 ``core_clk`` cycles.

Request/result stream
---------------------

====== ============================================================
bits   request or dump beat
====== ============================================================
63     0: fetch request, 1: dump beat
62:45  zero
44:32  vertex
31:0   distance (for a request, the distance that the tile expands)
====== ============================================================

For each fetch request, the host must return the vertex's adjacency list on
the lane of the vertex's tile (bits 12:10), lists in the order of that
tile's requests. A vertex without edges is answered with one empty-list
word. Lanes may be answered at any rate and stalled at any time.

At the end of a run, the dump gives one beat for each vertex, in order
from vertex 0 to vertex 8191, with ``req_tlast`` on vertex 8191. An
unreached vertex reads infinity.

Run sequence
------------

1. After reset the engine is idle, with ``status_busy``, ``status_done`` and
   ``status_error`` low.
2. START with DELTA of 0, or START while busy, is ignored and sets
   ``status_error``.
3. Any other START clears ``status_done`` and ``status_error``, raises
   ``status_busy``, and writes infinity with both flags clear into all 256
   rows of every bank of every tile. Nothing is left from an earlier run.
4. Once every tile reports that clearing has finished, the source is seeded
   at distance 0 and relaxation runs until no work is left anywhere.
5. The dump follows. When its last beat has transferred, ``status_busy``
   falls and ``status_done`` rises in the same cycle, first seen at the
   second ``core_clk`` edge after the transfer. ``status_done`` stays high
   until the next START.

``status_error`` also rises for a configuration word on lanes 1 to 7
(dropped) and for an edge word on a lane whose tile has no fetch in flight
(dropped). It stays high until the next accepted START or reset.

A latency below counts the ``core_clk`` rising edges after the ``noc_clk``
edge at which the lane transfers the word, up to the first edge at which a
``core_clk`` register samples the output high. It holds when no other word
waits on that lane, and the phase of the two clocks decides between the two
values.

========================================== ================ =========
word transferred                           output           latency
========================================== ================ =========
START on lane 0, accepted                  ``status_busy``  8 or 9
START with DELTA of 0                      ``status_error`` 8 or 9
START while busy                           ``status_error`` 8 or 9
configuration word on lanes 1 to 7         ``status_error`` 8 or 9
edge word with no fetch in flight          ``status_error`` 8 or 9
========================================== ================ =========

A START is judged when it is decoded, at the edge given by its latency. A
START taken near the end of the dump starts the next run when that edge
comes after the one at which ``status_done`` rises. Otherwise it is refused,
and ``status_error`` rises no later than ``status_busy`` falls.

Where requests meet
-------------------

Requests that meet on one vertex, row, queue or port have the outcomes below.
Seen from the ports, the final distances never depend on the order in which
updates arrive, and the order of fetch requests among tiles is free.

=========================================== ===================================================
requests                                    outcome
=========================================== ===================================================
two updates for one vertex                  the lower distance wins in any order
update and pop of one vertex                ordered in the bank, the pop returns every update
                                            ahead of it, a later improvement queues again
update and sweep row of one row             ordered in the bank, both see the same bound
two banks pushing into one queue            one push a cycle, round robin, none lost
updates while a bank clears                 none are sent, ready is low
new START while busy                        ignored, ``status_error`` set
START near the end of the dump              judged when decoded, see Run sequence
configuration word on lanes 1 to 7          dropped, ``status_error`` set
edge word with no fetch in flight           dropped, ``status_error`` set
requests of several tiles on ``req_``       round robin, one beat a cycle, order among
                                            tiles free, each tile's own order kept
=========================================== ===================================================

Reset
-----

``rst_n`` puts both clock domains into reset asynchronously as soon as it
falls, and it must stay low for at least 10 ns, nine periods of
``core_clk``. ``edge_tready`` and ``req_tvalid`` are low from the fall, so
no lane word or request beat transfers at the first clock edge of a reset,
and a word that the host offered is still its own after reset. On release,
each domain leaves reset through two flops on its own clock, and every
other register uses the resets synchronously. The ``noc_clk`` side leaves
reset only after the ``core_clk`` side has left it, and ``edge_tready``
stays low until then, so no lane word is accepted while the logic behind it
is in reset. A reset aborts a run and its dump.

Tile ports
----------

``rlx_tile`` is the same hardened block placed eight times. Its ports on the
north edge face the spine, ``min_in_`` lies on the west edge and
``min_out_`` on the east edge.

============== ===== ===== ========== =========================================
port           dir   width clock      function
============== ===== ===== ========== =========================================
core_clk       in    1
noc_clk        in    1
core_rst_n     in    1     core_clk   synchronized reset
noc_rst_n      in    1     noc_clk    synchronized reset, released last
scan_en        in    1
scan_in        in    2                chain 0 on core_clk, chain 1 on noc_clk
scan_out       out   2
cfg_tile_id    in    3                tile number, tied in the engine
edge_tdata     in    64    noc_clk    the tile's edge lane
edge_tvalid    in    1     noc_clk
edge_tlast     in    1     noc_clk
edge_tready    out   1     noc_clk
req_tdata      out   64    core_clk   fetch requests and dump beats
req_tvalid     out   1     core_clk
req_tlast      out   1     core_clk   last dump beat of this tile
req_tready     in    1     core_clk
cfg_tdata      out   64    core_clk   configuration words from the lane
cfg_tvalid     out   1     core_clk
cfg_error      out   1     core_clk   an edge word with no fetch, sticky
                                      until ``window_clear`` or reset
upd_in_valid   in    2     core_clk   two update inputs
upd_in_data    in    92    core_clk   input 0 in 45:0, input 1 in 91:46
upd_in_ready   out   4     core_clk   one per bank
upd_out_data   out   46    core_clk   update to the owning tile
upd_out_valid  out   1     core_clk
upd_out_ready  in    1     core_clk
window_bound   in    33    core_clk   engine minimum plus delta
window_clear   in    1     core_clk   one-cycle pulse: clear for a new run
window_dump    in    1     core_clk   one-cycle pulse: dump the distances
min_in_dist    in    32    core_clk   chain from the west
min_in_idle    in    1     core_clk
min_out_dist   out   32    core_clk   chain to the east
min_out_idle   out   1     core_clk
============== ===== ===== ========== =========================================

An update is 46 bits: bit 45 is the seed flag, bits 44:32 the vertex and
bits 31:0 the candidate distance. The seed update comes from the engine
at the start of a run, and its vertex is queued whatever the window bound.

``upd_in_ready[b]`` comes from a register in the tile, ANDed with
``core_rst_n``. When it is high in cycle t,
the engine may present one update for bank b, on either input, in cycle
t+1, and the tile accepts it. The crossbar never sends the two inputs to one
bank in the same cycle, and ``upd_in_valid`` is driven from registers.

``upd_out_ready`` comes from a register in the crossbar, so the tile may
present an update whenever it has one.

The chain carries the minimum over a tile's flagged and queued vertices
and an idle bit. Each tile registers the minimum of its own value and
``min_in_dist``, and the AND of its own idle bit and ``min_in_idle``.
A tile is idle when its edge buffer, fetch list, bank pipelines, tables and
both frontier queues are empty, no vertex is flagged and no clearing or dump
is in progress.

Each tile forwards configuration words found on its lane to ``cfg_`` in
order with the edges. The engine decodes those of tile 0 and treats any
from another tile as an error.

Fetch requests and dump beats on a tile's ``req_`` have the format of the
request/result stream, with ``cfg_tile_id`` in vertex bits 12:10. On
``window_dump`` each tile gives its 1,024 distances in vertex order, with
``req_tlast`` on local vertex 1023. The engine passes the tiles' dumps
through in tile order. ``upd_out_`` and ``req_`` follow the rule of the
engine's streams: valid and data hold until the transfer.

Scan chains
-----------

============ ============================================================
chain        contents
============ ============================================================
0 to 7       core_clk chain of tile 0 to 7
8            the engine's own core_clk registers
9            noc_clk chains of tiles 0 to 7, in that order
10           the engine's own noc_clk registers
============ ============================================================
