===========================
Nickeline-DCN design review
===========================

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the architecture. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults they could show with a failing case. The architecture was then
corrected, and the specification describes the corrected design.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 128, P = 2, and a 20-cycle gap in the descriptors of pass 1. The
       next pass overwrites column 43 before pixel 51, not yet accepted, has
       read it, because the old gate counted only pixels already accepted.
       With W up to 10 this happens at each pass boundary without a gap.
     - high
     - Window as 128 circular slots with the base advancing by W. A slot is
       overwritten only after the pixels that can read it, counted from
       their pass's pixel counter, have been accepted and have passed their
       window read.
     - ``+test=random`` (W of 1, 8, 64, 65 and 128, random descriptor gaps,
       offsets at the reach limits), ``make model`` (slot gating)
   * - R2
     - Short tiles with both streams always valid reach only 0.48 taps a
       cycle at W = 8 and about 0.3 at W = 1, because the next pass cannot
       start writing while the last pixel can still reach the whole tile.
     - medium
     - The same circular window. A pass of up to 64 columns shares no slot
       with the pass before it.
     - ``+test=workload`` (short and full tiles, taps per cycle at least
       1.0)
   * - R3
     - On the last tile of a group with a weight load armed, the weight
       beats overwrite weights that queued and in-flight pixels still read,
       and reads meet writes on the single-port weight memory. A commit in
       the same window requantizes the last pixels with the next layer's
       settings.
     - high
     - The group ends at the count given by the layer shape. Weights and a
       new configuration are taken only with no pixel queued or in flight.
       Weights travel in the 64-bit lanes, four beats a word.
     - ``+test=groups``, and a bench assertion that the weight memory never
       sees a read and a write in one cycle
   * - R4
     - After one commit the fabric toggle is 1. ``hresetn`` alone returns it
       to 0 with reset data, and the core takes the change as a commit in
       mid-tile. A core reset alone repeats or drops the last commit
       depending on how many there were.
     - high
     - The configuration and the handshake are cleared only by a joint
       reset. A reset of one domain alone neither creates nor loses a
       command.
     - ``+test=joint`` (``hresetn`` in each ``hclk`` cycle after a command,
       ``core_rst_n`` in each core cycle of a commit, of a commit and load
       and of the take of a load waiting behind a group, and in steps of
       0.25 ns around the end of the wait state of a load),
       ``+test=resets`` (loads pending over each reset, CTRL writes cut by
       ``hresetn`` at each edge of their transfer)
   * - R5
     - ``core_rst_n`` falls just after an edge with ``feat_valid`` high, and
       a synchronously reset ready still accepts a beat into logic in reset.
       After ``hresetn`` rises, the first AHB-Lite transfer is lost behind a
       synchronizer yet answered OKAY.
     - high
     - Readys low before and during the reset of the logic behind them (see
       S3 for the final form). The AHB-Lite slave resets synchronously from
       ``hresetn``, which the fabric releases on an ``hclk`` edge.
     - ``+test=resets`` (each reset in mid-traffic, an access in the first
       cycle after each reset, writes of CTRL, SHAPE, REQUANT and BIAS cut
       by ``hresetn`` at each edge of their transfer), ``+test=joint``
       (minimum lengths alone and together from a random start)
   * - R6
     - The only asynchronous-reset flop, DFFASRHQNx1, has a single drive,
       which the kit update bans, so the ECO could not reach zero banned
       instances. It also has no scan equivalent.
     - high
     - No asynchronous-reset flops. Reset synchronizers are plain flops
       that sample the raw reset as data.
     - Cell census of both synthesized netlists and of both routed
       databases (``doc/kit_update.rst``: no DFFASRHQN, DFFHQ or DFFLQ
       instance), and the ECO's replacement step, which left no banned
       instance in the slice (eco-slice-1), and the ECO sign-off and
       change count of both levels, which found no banned instance left
       (eco-slice-11 and eco-top-4, SIGNOFF PASS).
   * - R7
     - A 20 um spine has about 546 usable tracks on M4 and M6 against about
       600 bus wires, and nothing can cross a slice west to east because M7
       is vertical.
     - high
     - Weights in the 64-bit lanes, so the eastbound bus narrows at each
       slice. The first global route overflowed 1,503 times on M2, M4 and
       M6 in the middle of the spine, where the AHB-Lite wires ran east
       from the middle of the north edge. The spine is now 30 um and the
       AHB-Lite pins stand above its east end, and the global route has no
       overflow.
     - Runs top-route-1 (overflow 1,503, then 0), top-route-2 and
       top-route-3 (no overflow, detailed routing clean, DRC and routing
       checks passed in top-signoff-3)
   * - R8
     - About 190 mW on 0.067 mm2. With one source point per bump the top's
       static drop scales to about 3.6%, over the whole limit.
     - medium
     - Limit split as 2.5% for the top and 0.5% for each slice, with feed
       points over each pad's footprint on the M9 straps. The first
       sign-off runs miss at both levels: the slice drops 1.05% on its M1
       and M2 rails between M5 straps 5.4 um apart, and the top 8.55% on
       VDD, worst at the partial-sum memories in the east column, which
       lie beyond the last column of bumps. The grids derived in the
       specification from the measured drop split then gave 0.38% in the
       slice and 1.44% in the top.
     - Runs slice-signoff-1, top-signoff-2, slice-signoff-3 and
       top-signoff-3
   * - R9
     - Clamping the bilinear neighbour to the last row puts two of the four
       reads (row 7 twice) in one bank, so the 2x2 read is not one access.
     - medium
     - The neighbour is read from the next slot modulo 8 rows and 128
       columns. A clamped position has a zero fraction, and that term is
       forced to zero.
     - ``+test=cases`` (samples on row 7 and column W - 1 at each fraction),
       ``+test=random``, and an assertion in ``dcn_window`` that every read
       enables exactly one macro of each of the four banks

The review also checked, and found to hold, the one-to-one bank mapping, the
consistency of tags and vector stores through hits, misses, eviction and the
clear at each pass, the weight addresses (at most 62 of 64), the separation of
partial-sum reads and writes even at W = 1, the bit widths at their worst
cases, and the latency of 36 cycles within the bound of 40.

A second reading of the architecture, done in the same way, found four more
cases. Each was settled in the specification.

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Last tile of a group, W = 64, P = 1, next weight load armed. After
       pixel 39 the descriptor source pauses for 50 cycles, nothing is
       queued or in flight, and the next group's weights are taken. Pixels
       40 to 63 then use the wrong weights, and a pending commit can change
       the shape within the tile.
     - high
     - The group state machine leaves RUN only when all descriptors and
       beats counted from the layer shape have been accepted, and returns
       to IDLE only after the last pixel has left. Commands are taken only
       in IDLE, and ``desc_ready`` keeps working through a pause.
     - ``+test=groups`` (descriptor pause on the last tile with a load
       armed)
   * - S2
     - After an odd number of commits both toggles are 1. ``core_rst_n``
       rises and ``hresetn`` falls 1 ns later. The core half has already
       left reset and keeps its acknowledge, while the fabric half still
       sees both resets low, clears and sets its request to 0, which the
       core takes as a commit of the cleared configuration.
     - high
     - The joint clear is decided in the ``hclk`` domain only and carried
       to the core by a clear request and acknowledge. No command crosses
       while it runs, and the core waits 32 cycles after its reset before
       taking a command.
     - ``+test=joint`` (core reset released just before ``hresetn`` falls,
       across ``hclk`` phases)
   * - S3
     - With the ready outputs gated by the raw asynchronous reset,
       ``core_rst_n`` falling just before an edge pulls ``feat_ready`` low
       inside the setup window of the upstream block, which can then lose or
       repeat a beat. Neither RTL simulation nor static timing shows it.
     - high
     - Readys are registers cleared from the early stage of the reset
       synchronizer, one cycle before the logic behind them is reset, and
       raised only after that logic has left reset.
     - ``+test=resets`` (readys change only at ``core_clk`` edges and fall
       before the logic enters reset), ready outputs timed as registers
   * - S4
     - Group 1 runs, software commits group 2's bias and then, while that
       commit waits, writes and commits group 3's bias. If the registers
       are the held data, group 2 gets group 3's bias, and the second toggle
       cancels the first so that both commits vanish.
     - medium
     - A command copies the registers into a separate held set, and the
       registers stay writable. A second command while one is pending gets
       an ERROR response and changes nothing. STATUS shows CMD_PENDING.
     - ``+test=ahb``

Findings of later work
======================

The unit tests, the protocol models and the specification work found three
more faults in the plan as it stood. Each was fixed in the design before the
first full-size synthesis.

.. list-table:: Findings of later work
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - W = 1, both streams valid. A sample on column W - 1 reads its right
       neighbour from the slot after the tile, which is column 0 of the next
       pass. The slot gate allows that column to be written in the same
       cycle, so a window read meets a write of the same macro address. The
       window model counted 16 such meetings at W = 1.
     - medium
     - The descriptor gate also waits for column 0 of the next pass when the
       reach of the pixel ends at column W - 1, except on the last pass of a
       group. Throughput is unchanged.
     - ``make model`` (window model replays every write against every read),
       ``+test=protocol``, and an assertion in ``dcn_window`` that no read and
       write meet on one macro address (it fired at 12.0 us of
       ``+test=protocol`` on a copy of the RTL without the extra wait)
   * - L2
     - A LOAD command is acknowledged at the edge that takes it, while the
       group status reaches ``hclk`` through a synchronizer of its own one
       cycle later. Software that polls STATUS can see CMD_PENDING clear
       while GROUP_ACTIVE still reads 0.
     - low
     - The acknowledge toggle trails the take by three core cycles, so the
       group and load status change first.
     - ``+test=groups`` (STATUS during a held weight load)
   * - L3
     - A CTRL write while a command is pending, or a SHAPE write with
       PASSES = 0, is refused on its write data, so ``hwdata`` reaches
       ``hreadyout`` and ``hresp`` through logic. Between an input delay of
       1.1 ns and an output delay of 1.1 ns on a 2.5 ns clock this leaves
       0.225 ns after uncertainty.
     - medium
     - The first top placement missed it by 31.5 ps. CTRL and SHAPE writes
       now take one wait state and the response comes from a register.
     - top placement (no ``hwdata`` to ``hresp`` path), ``+test=ahb``
