=======================
Nickeline-DCN interface
=======================

The top level ``nickeline_dcn`` takes two valid/ready streams on its west
edge, sends a valid-only result stream from its east edge, and has an
AHB-Lite slave, the clocks, the resets and the scan ports on its north edge.
The word formats, the processing order, the gates of the streams, the fixed
latency and the minimum reset lengths are given in the specification. This
document gives what is seen at each port and register.

Ports of the top
================

===============  ===  =====  ==========  ======================================
Port             Dir  Width  Clock       Meaning
===============  ===  =====  ==========  ======================================
core_clk         in   1                  Core clock
core_rst_n       in   1      async       Core reset, active low, asserted
                                         asynchronously, released through the
                                         reset synchronizer
hclk             in   1                  AHB-Lite fabric clock, asynchronous
                                         to ``core_clk``
hresetn          in   1      hclk        AHB-Lite reset, active low, released
                                         on an ``hclk`` edge
feat_valid       in   1      core_clk    Feature beat offered
feat_ready       out  1      core_clk    Feature beat can be taken, registered
feat_data        in   256    core_clk    Feature beat or weight beat
desc_valid       in   1      core_clk    Descriptor offered
desc_ready       out  1      core_clk    Descriptor can be taken, registered
desc_data        in   256    core_clk    Descriptor of one output pixel
res_valid        out  1      core_clk    Result word present, registered
res_data         out  32     core_clk    Result word, zero while ``res_valid``
                                         is low
hsel             in   1      hclk        Slave select
haddr            in   12     hclk        Byte address
htrans           in   2      hclk        Transfer type
hwrite           in   1      hclk        Write when high
hsize            in   3      hclk        Transfer size, only 2 (word) is
                                         supported
hwdata           in   32     hclk        Write data, in the data phase
hready           in   1      hclk        Previous transfer complete on the bus
hrdata           out  32     hclk        Read data, zero outside the data
                                         phase of an OKAY read
hreadyout        out  1      hclk        Transfer done
hresp            out  1      hclk        Error response when high
scan_en          in   1      static      Scan shift enable, also the clock
                                         gates' test enable
test_mode        in   1      static      Test mode, resets taken from the
                                         raw ports
scan_in          in   20     per chain   Scan chain inputs
scan_out         out  20     per chain   Scan chain outputs
===============  ===  =====  ==========  ======================================

Scan chains 4k to 4k + 3 belong to slice k and run on ``core_clk``, chains
16 to 18 run on ``core_clk`` in the top and chain 19 runs on ``hclk``. The
stream ports are on the west edge, the result ports on the east edge and all
others on the north edge.

Streams
=======

A beat is transferred at each rising edge of ``core_clk`` at which its valid
and ready are both high. The engine does not require a source to hold valid
until the transfer, and it may lower a ready without a transfer. Both ready
outputs come straight from flops, change only on ``core_clk`` edges and have
no combinational path from any input.

==========================================  ============  ============
Condition                                   feat_ready    desc_ready
==========================================  ============  ============
Core in reset (see `Reset behaviour`_)      low           low
IDLE, also while a command is applied       low           low
LOAD (weight load)                          high          low
RUN                                         gated         gated
DRAIN                                       low           low
==========================================  ============  ============

The states and the gates of RUN are given under Flow control in the
specification. In short, a window beat waits for the earlier pixels that can
still read its slot, and a descriptor waits for the window columns that its
pixel can reach and for the minimum spacing after the previous descriptor.
A feature source must not wait for descriptors, because the last nine
descriptors of a pass also wait for column 0 of the next pass of the group.

The feature stream of a group carries the weight beats followed by the window
beats, and the descriptor stream carries the group's descriptors. Beats
offered beyond the end of a group are not taken until the next group starts
with a LOAD command.

Results
-------

``res_valid`` is high for one cycle for each pixel of the last pass of a
tile, at the fixed latency L after the acceptance of its descriptor (see
Pipeline and latency in the specification). The stream has no ready, and the
receiver must take every result. Results come in pixel order and are spaced
like their descriptors. ``res_data`` is zero in every cycle in which ``res_valid``
is low.

AHB-Lite slave
==============

A transfer is taken at an ``hclk`` edge at which ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). Its data phase is the following
cycle, or the following two cycles for an error. Only word transfers are
supported, and SEQ is treated like NONSEQ.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Transfer
     - Response
     - Effect
   * - IDLE or BUSY, or ``hsel`` low
     - ``hreadyout`` high, ``hresp`` low
     - None
   * - Accepted read, or accepted write of REQUANT or BIAS0 to BIAS3
     - OKAY without wait states, ``hreadyout`` high and ``hresp`` low in the
       data phase
     - A write takes effect at the edge that ends the data phase
   * - Accepted write of CTRL or SHAPE
     - One wait state (``hreadyout`` low, ``hresp`` low), then OKAY
     - The write takes effect at the edge that ends the wait state
   * - Refused transfer
     - ERROR in two cycles, first ``hreadyout`` low and ``hresp`` high, then
       both high
     - None

A transfer is refused with ERROR, and changes nothing, when:

* Its address is not mapped (``haddr`` from 0x020 to 0xFFF).
* ``hsize`` is not 2 (word).
* ``haddr[1:0]`` is not zero.
* It writes STATUS.
* It writes CTRL with a nonzero command while CMD_PENDING or CLEAR_PENDING
  is 1.
* It writes SHAPE with PASSES = 0.

The last two cases depend on ``hwdata``. A write of CTRL or SHAPE therefore
always takes one wait state, in which the slave samples ``hwdata``, and its
OKAY or ERROR response follows from a register, so no path runs from
``hwdata`` to ``hreadyout`` or ``hresp``. A refused CTRL or SHAPE write takes
three cycles in all: the wait state and the two ERROR cycles. A transfer to
CTRL or SHAPE that is refused on its address phase alone (wrong ``hsize`` or a
misaligned address) gets the two-cycle ERROR at once, with no wait state. During a wait
state and the first cycle of an ERROR response ``hready`` is low on the bus,
so no transfer is taken in those cycles.

``hrdata`` is zero in every cycle except the data phase of a read that gets
OKAY. From the first ``hclk`` edge at which ``hresetn`` is low until its
release, ``hreadyout`` is high, ``hresp`` is low and ``hrdata`` is zero.

Registers
=========

The registers are 32 bits wide. Unused bits read 0 and ignore writes. The
reset values are loaded by a joint clear (both resets together), and a reset
of one domain alone leaves them unchanged.

======  =======  ======  ==========  ==========================================
Offset  Name     Access  Reset       Meaning
======  =======  ======  ==========  ==========================================
0x000   CTRL     W       none        Commands, reads 0
0x004   STATUS   R       0x00000000  Command, clear and engine status (reset
                                     value once the clear has completed)
0x008   SHAPE    RW      0x00000100  Layer shape (W = 1, P = 1, H = 1)
0x00C   REQUANT  RW      0x00000000  Requantization
0x010   BIAS0    RW      0x00000000  Bias of output channel 0
0x014   BIAS1    RW      0x00000000  Bias of output channel 1
0x018   BIAS2    RW      0x00000000  Bias of output channel 2
0x01C   BIAS3    RW      0x00000000  Bias of output channel 3, unused when
                                     ``OUT_CHANNELS`` is 3
======  =======  ======  ==========  ==========================================

========  =====  ==============  ==============================================
Register  Bits   Field           Meaning
========  =====  ==============  ==============================================
CTRL      0      COMMIT          Copy SHAPE, REQUANT and BIAS0 to BIAS3 into the
                                 held set and apply them
CTRL      1      LOAD            Start a weight load, which begins the next
                                 group
STATUS    0      CMD_PENDING     A command is waiting or being taken. Reads 0
                                 while CLEAR_PENDING is 1.
STATUS    1      CLEAR_PENDING   A joint clear is in progress
STATUS    2      GROUP_ACTIVE    The engine is not in IDLE
STATUS    3      LOAD_ACTIVE     The engine is in LOAD
SHAPE     6:0    WIDTH_M1        W - 1, pixels per tile less one
SHAPE     10:8   PASSES          P, input passes, 1 to 7
SHAPE     27:16  ROWS_M1         H - 1, tiles per group less one
REQUANT   15:0   SCALE           Unsigned scale
REQUANT   20:16  SHIFT           Right shift, 0 to 31
REQUANT   31:24  ZERO_POINT      Signed zero point
BIASn     31:0   BIAS            Signed bias of output channel n
========  =====  ==============  ==============================================

The bias, requantization and shape fields take effect only through a COMMIT
command, which applies them when the engine is idle.

Commands
--------

A write of CTRL with COMMIT, LOAD or both issues a command when neither
CMD_PENDING nor CLEAR_PENDING is 1. At the edge that ends its wait state the
command bits and, with COMMIT, a copy of the writable registers enter the
held set, and CMD_PENDING reads 1 from the next transfer on. The core takes
the command when the engine is idle and no guard or clear is running. It
applies the held set (COMMIT) and then starts the weight load (LOAD).
CMD_PENDING returns to 0 two or three ``hclk`` cycles after the core has
acknowledged the command. A write of CTRL with both bits 0 is accepted and
does nothing.

GROUP_ACTIVE and LOAD_ACTIVE follow the core through synchronizers and lag it
by two or three ``hclk`` cycles. For a LOAD command, GROUP_ACTIVE reads 1 no
later than CMD_PENDING reads 0, so software that waits for CMD_PENDING = 0
and then for GROUP_ACTIVE = 0 sees the end of the group the command started.
After a joint clear, software must wait for CLEAR_PENDING = 0 before its
first command.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Write of SHAPE, REQUANT or BIASn while a command is pending
     - OKAY. The register changes, and the pending command keeps the values
       copied at its CTRL write.
   * - Second command while one is pending
     - ERROR. Registers, held set and pending command are unchanged.
   * - Command while CLEAR_PENDING is 1
     - ERROR. Register writes are taken normally meanwhile.
   * - Command while a group runs or pixels are queued or in flight
     - OKAY at once, and the command waits. It is taken after all H P W
       descriptors and H P 8W window beats of the group have been accepted
       and the last pixel has left. A pause in the descriptor stream does not
       end the group.
   * - Weight beats offered before the LOAD command is taken
     - Not taken (``feat_ready`` low) until the command is taken.
   * - Descriptor offered during a weight load
     - Waits until LOAD has ended.
   * - Descriptor whose window columns are not yet written
     - Waits until they are written.
   * - Window beat for a slot that earlier pixels can still read
     - Waits until those pixels have read it.
   * - Zero-weight neighbour read of a slot that is being written
     - The data read is discarded, and the result is unaffected.
   * - Read and write of one partial-sum address
     - Not in one cycle. The read of the next pass follows the write (see Window
       and memories in the specification).
   * - Read and write of the weight memory
     - Not in one cycle, because weights load only while the engine is idle.
   * - Vector-store hit right after the miss that filled the entry
     - Reads the new vector.
   * - Tag lookup and allocation in one cycle
     - The lookup sees the cache as it was before the allocation.
   * - Read of a register right after a write to it (the read's address phase
       in the write's data phase)
     - Returns the new value.
   * - Read of STATUS right after a command write
     - CMD_PENDING reads 1.
   * - Core reset while a command is pending
     - The command is kept and taken after the reset and the guard. A LOAD
       whose ``feat_ready`` has not risen when ``core_rst_n`` falls is kept
       too, and its group runs from its first beat. If ``core_rst_n`` falls
       within one ``core_clk`` cycle after ``feat_ready`` rises, the group may
       run again in the same way or be abandoned. After that a core reset
       abandons the group, and the command counts as taken.
   * - ``hresetn`` while a command is pending
     - The command is kept and carried out. An ``hresetn`` that is low at an
       ``hclk`` edge less than three ``hclk`` cycles after ``core_rst_n``
       rises may instead be taken as a joint reset.
   * - Joint reset while a command is pending
     - The command is dropped and the configuration cleared.
   * - Reset of either domain in any cycle of the command handshake
     - No command is created or lost, apart from the drop by a joint clear.

Reset behaviour
===============

The minimum length of each reset, alone and together, is given under Resets
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Ports
     - During ``core_rst_n``
     - After ``core_rst_n``
   * - ``feat_ready``, ``desc_ready``
     - Fall on a ``core_clk`` edge, no later than the fourth edge after the
       pin falls and at least one edge before the logic behind them enters
       reset.
     - Stay low until a LOAD command is taken, which is not before the
       post-reset guard has passed.
   * - ``res_valid``, ``res_data``
     - Results in flight may still appear until the reset reaches the
       result register, no later than the sixth edge after the pin falls.
     - Low and zero until the results of descriptors accepted after the
       reset.
   * - AHB-Lite ports
     - Work normally. Commands wait until the core has left reset.
     - Waiting commands are taken after the guard, as is a LOAD whose
       ``feat_ready`` had not risen when the pin fell.

A beat taken while a ready is still high is taken by logic that is not yet in
reset, and the reset then discards it with the rest of the core state. The
stream ports accept nothing while the logic behind them is in reset.

While ``hresetn`` is low the AHB-Lite slave takes no transfer, and the stream
ports keep working. A transfer in the first ``hclk`` cycle after ``hresetn``
rises is taken normally, and STATUS is correct in that cycle.

Ports of the slice
==================

``dcn_slice`` runs on ``core_clk`` only. Its inputs are captured in registers
next to the pins and its outputs come from registers. Its signal pins are on
its north edge.

============  ===  ===========  ===============================================
Port          Dir  Width        Meaning
============  ===  ===========  ===============================================
core_clk      in   1            Core clock
core_rst_n    in   1            The top's synchronized core reset, active low,
                                used synchronously
win_valid     in   1            Window write in this cycle
win_row       in   3            Window row, 0 to 7
win_slot      in   7            Window slot, 0 to 127
win_data      in   64           The slice's feature lane, also the weight
                                quarter
wgt_valid     in   1            Weight quarter in this cycle, data on
                                ``win_data``
wgt_addr      in   6            Weight word address, 0 to 62
wgt_quarter   in   2            Quarter 0 to 3 of the word
tap_valid     in   1            Tap record in this cycle
tap_row       in   3            Sample row, 0 to 7
tap_slot      in   7            Slot of the sample column, (base + col) mod 128
tap_frac_row  in   2            Row fraction fy
tap_frac_col  in   2            Column fraction fx
tap_hit       in   1            Use the stored vector
tap_entry     in   4            Vector store entry
tap_waddr     in   6            Weight address 9p + t
sum_valid     out  1            Slice sums present
sum_data      out  19 x OC      Output channel o at [19o+18:19o], signed, zero
                                while ``sum_valid`` is low
scan_en       in   1            Scan shift enable
test_mode     in   1            Test mode
scan_in       in   4            Scan chain inputs
scan_out      out  4            Scan chain outputs, tied low in the RTL
============  ===  ===========  ===============================================

OC stands for ``OUT_CHANNELS``. The slice sees these rules at its ports, and
the top keeps them:

* ``sum_valid`` and ``sum_data`` for a tap record in cycle k appear in cycle
  k + 10, one for each tap record.
* ``win_valid`` and ``wgt_valid`` are not high in the same cycle.
* The four quarters of a weight word arrive in the order 0 to 3 with one
  address. The slice writes the word into its weight memory when quarter 3
  arrives.
* Weight records arrive only while no tap is in flight, and the first tap
  record after a weight load comes at least 14 cycles after its last quarter.
* A tap record reads the window as left by the window records that arrived
  in the same cycle or earlier. A window record to the same location in the
  cycle right after a tap record would collide with its read, and the top
  sends none for a term of nonzero weight.
* A tap record with ``tap_hit`` high reads the vector written by the latest
  earlier miss record for the same entry, even one in the cycle just before.
* While ``core_rst_n`` is low the slice ignores its records and holds
  ``sum_valid`` low.
