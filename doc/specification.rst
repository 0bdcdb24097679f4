Design specification
====================

SALEP-ULRX receives the PSDU words of an uplink trigger-based OFDMA PPDU on four PHY streams and steers each user's words to one of four identical de-aggregation lanes. A lane splits the user's A-MPDU into MPDUs, checks the delimiters and the FCS, parses the MAC header and packs each MPDU into 128-bit lines in its staging buffer. One merge partition takes the lines of all four lanes over credit links and writes them to the shared buffer through a single write port, with one descriptor for each page segment of an MPDU. The merge also keeps the block-ack scoreboards of 64 sessions and the last buffer-status report of each station. The block carries the transmit path's 544-bit read-data bus from its north edge to its south edge. It is built in ASAP7 for one core clock of 1.0 GHz at SS, 0.63 V and 100 C. The ports, registers, formats and collision rules are given in the Interface specification, and we do not repeat them here.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells (estimate)
     - macros
     - scan chains
   * - ``ulrx_top``
     - 1
     - 12,000 of its own
     - none
     - 3 (10 and 11 on ``clk``, 12 on ``ring_clk``)
   * - ``ulrx_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 22,000 each
     - 2 x ``fakeram_256x128`` (staging)
     - 2 each (``2k`` and ``2k+1``)
   * - ``ulrx_merge``
     - 1 (``u_merge``)
     - 20,000
     - 2 x ``fakeram_256x128`` (block-ack), ``fakeram7_64x28`` (BSR), ``fakeregfile_128x64`` (descriptor queue)
     - 2 (8 and 9)

The lane and the merge are hardened partitions, and the top places them as macros. The whole block is about 120,000 cells and 12 macros. The cell counts are plan estimates and will be replaced by the counts of the first synthesis.

``LANE_CONTEXTS`` moves the lane's size more than anything else. We planned 8 and accept 6 to 12. After the first synthesis we set it to 12, the value that brings the lane nearest 22,000 cells (run lane-contexts). A PPDU can then carry ``4 * LANE_CONTEXTS`` = 48 users. The throughput does not depend on it, because ``REGION_LINES`` follows it so that the contexts always share the 512 staging lines of a lane.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - used by
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - every partition and the top's core logic
   * - ``ring_clk``
     - 5.000 ns, asynchronous to ``clk``
     - 10 ns
     - the top's ring node only

Setup is closed at SS (0.63 V, 100 C) with 30 ps of uncertainty, and hold at SS and FF with 8 ps. Sign-off applies 5% OCV derates, and 10% on the macros, whose Liberty files are typical only. The partitions have ``clk`` as their only clock, and paths between levels are closed by flat timing with extracted parasitics at both levels.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each goes only into its own reset synchronizer (``ulrx_reset_sync``, two flops) at the top. These are the only flops with an asynchronous reset, because the ASAP7 scan flops (SDFH) have none. Every other flop has a synchronous reset or none, and only control state, valid bits, pointers and counters are reset.

The synchronized core reset then passes a reset pipeline of three flops. Every branch has the same depth, whether it feeds a lane, the merge or the top's own core logic, so that all of them leave reset on the same edge, the fifth or sixth after ``rst_n`` rises. The stages are placed along the channels, and the last stage of each branch sits beside the partition's ``rst_n`` pin, so no reset net has to cross the die in one cycle. Inside the partitions ``rst_n`` is synchronous.

The ring node also has to know whether the core is in reset. The synchronized core reset is passed into ``ring_clk`` through a two-flop synchronizer (``ulrx_sync``). While it shows reset, the node answers each access to its node number at once with the error flag and raises no request. The synchronized ring reset clears the node's delay line and its handshake state, and it reaches nothing in the ``clk`` domain.

Clock crossing
~~~~~~~~~~~~~~

The only crossing is in the top, between ``ring_node`` (``ring_clk``) and ``reg_block`` (``clk``). It is a four-phase handshake:

#. The ring node captures the header and the data word of a request for node 9 and sets its request flop. Address, write flag and write data are held in ``ring_clk`` registers until the handshake ends.
#. ``reg_block`` sees the request through two ``clk`` flops and makes one access, either to its own registers or on the ``reg_`` bus of the unit that address bits 15 to 12 select. It then waits for ``reg_done``.
#. ``reg_block`` holds the read data in a ``clk`` register and sets its acknowledge.
#. The ring node sees the acknowledge through two ``ring_clk`` flops, takes the read data and clears its request. ``reg_block`` clears the acknowledge when it sees the request low.

Apart from the core's reset state, only the request and the acknowledge cross through synchronizers. The address, data and read data are stable for at least two cycles of the receiving clock before the signal that qualifies them is seen. After a core reset, ``reg_block`` acts only on a request that it has first seen low, so a request raised before the reset is never served.

Every path across the crossing has ``set_max_delay`` of one core period (1.0 ns, ignoring clock latency) and ``set_false_path -hold``. No clock groups are used, so the crossing stays timed.

We expect the following timing for an access, counted in ``ring_clk`` edges from edge 0, which captures the data word and sets the request. These are plan figures, and the ring run measures them.

* The request reaches ``reg_block`` within about 3 ns, and the partition answers within 8 core cycles, so the acknowledge is set about 13 ns after edge 0.
* The acknowledge passes the two ``ring_clk`` synchronizer flops at edges 3 and 4, and the read data is in the node's response register at edge 5.
* The header, which carries the error flag, is loaded into ``ring_out_data`` at edge 7, one edge before the data word. The acknowledge must therefore reach the first synchronizer flop by edge 4, so the response has one ``ring_clk`` cycle of margin. A simulation of the node put the limit between an acknowledge 20 ns and one 22 ns after the request.
* A full handshake also has to lower the request and the acknowledge, and each crossing can take one more cycle of the receiving clock. With the two words of the frame it takes about 12 ``ring_clk`` cycles, so the node serves one access in about 60 ns. A request that arrives while a handshake is still open is answered with the error flag.

Modes, scan and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes are func (``scan_en`` = 0, ``scan_mode`` = 0) and shift (``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 10 ns). In scan mode the reset synchronizers are bypassed by ``rst_n`` and ``ring_rst_n`` and the macro wrappers hold the chip enables off.

Scan is full scan. At the floorplan the flops of each level are swapped to SDFH. In the partitions they are stitched by location after placement, so that the placed database can be checked, and stitched again after the clock tree in the order of its leaves. The top's own chains are stitched once, after its tree. The chains are listed in the Interface specification, section Scan. We keep these rules:

* A chain never mixes ``clk`` and ``ring_clk`` flops, so the crossing registers of the two sides are in different chains.
* A chain changes leaf only where it must. Within one leaf the next flop is the nearest one not yet taken, and the leaves follow a serpentine across the level's longer side. A link between two leaves needs hold buffers at FF, and stitched by location nearly every link did (about 9,600 buffers in the lane).
* A synchronizer's first stage is followed on its chain by its own second stage, so no chain ends on a first stage and no first stage feeds another flop.
* The reset synchronizer flops stay out of the chains.

Clock trees
~~~~~~~~~~~

Each partition's tree is built from its ``clk`` pin to a common insertion delay of 310 ps at SS, the mean at its registers. Buffers between the pin and the tree's root bring a faster tree up to it, so the top balances one value for every partition. The value is set by the merge, whose tree over 192 clock gates reaches 309 ps unbuffered with the frozen RTL (run merge-route-3). The lane's tree reaches about 262 ps and gets delay buffers (run lane-route-3). The SRAMs' clock pins are taken off the net before the tree is built and hung on the register tree after it, each with a buffer of its own beside the macro. The tree builder would otherwise clock them on a tree of their own, well ahead of the registers.

The top's tree is built by script in groups, because the tree builder's own tree over the whole top spread the registers over 300 ps and put buffers over the partitions, where no row can take them (run top-route-1):

* The partitions are fed by a trunk of buffers that runs east along the mid channel from the clock port, and each ``clk`` pin has a buffer of its own beside it.
* Each txrd station has a feed from the clock port up the west region and along its strip, a root at the strip's centre, four segment buffers and a leaf buffer for every 20 flops in x order.
* The reset pipeline flops in the mid channel hang on leaf buffers fed from the nearest partition pin buffer.
* Only the west region's registers and clock gates get the tree builder's tree, with no non-default rule, because global route gave up the rule on 41 of its nets in the crowded west region (run top-route-1).

The partitions' trees do not meet the common 310 ps exactly, and they differ: by their views the merge's registers see the clock 62 to 73 ps after a lane's at SS, when their pins are fed alike (run top-route-5). Delay buffers ahead of the earlier partitions' pin buffers therefore first bring every partition's registers, its pin arrival plus its own insertion, to the latest one's within half a delay buffer. A partition's insertion is the mean clock arrival at its registers from its ``clk`` pin, which the session that writes each corner's view measures on the routed block (``flow/views.tcl``). The midpoint of the view's shortest and longest clock tree paths served before, and it put the merge's registers 35 ps early (273.6 against 308.9 ps on merge-route-12), since its SRAMs are clocked well ahead of its registers (run top-route-17). The view session drives ``clk`` ideally, because the top's pin buffer drives it in the build, so its mean reads some 20 ps below the figure of the targets check, which keeps the SDC's driving cell (merge-route-13: 284.5 against 307.5 ps). Delay buffers ahead of each group then bring every group to the partitions' registers within half of that group's own delay step plus 5 ps at SS, measured after each pass's legalization. A partition's registers count at the middle of its pin's early and late arrivals plus its insertion, as sign-off counts every register (run top-route-7). At FF the partitions then lie about 31 ps after the west region, because the delay buffers gain more from SS to FF than the partitions' trees (trial top-cts-align), and that offset is what the east ports' hold at the merge has to absorb. The port budgets count from the register nearest the mean clock arrival. Flat timing sees every register of the flat layout, four in five of them inside the partitions, while the top's build and the top's sign-off run see the partitions only as views. The build therefore chooses its reference register in the clock tree stage against an estimate of the flat mean, in which each partition counts with its number of registers at its pin's arrival plus its insertion, and keeps that choice for the later stages (``flow/ulrx_top/port_reference.tcl``). Only the west fence's registers are candidates. A reset pipeline flop in the mid channel, whose clock comes along the partition trunk, was once chosen 3.2 ps from the estimate and read 43 ps later at FF with another wire model, which moved every output's hold window (run top-route-7). The register chosen lies 10.5 ps from the estimate at the worse corner (run top-route-7), about as far as the top's own mean does, because the top's registers and the partitions' do not scale alike from SS to FF. Kept from the clock tree stage, the choice no longer depends on the moment a later stage reads the SDC, which in run top-route-5 was before any parasitics. Sign-off of the top, however, takes the register nearest the mean of the top's own registers, since it leaves the partitions' views out of the mean, one corner a session, and at FF that register stood 18 ps before the build's reference, so sign-off read hold on ``buf_wr_ready`` 20 ps worse than the build (run top-signoff-8). The ECO therefore reads the routed parasitics first and sets every core port delay against three references, the stored one and the register nearest the top's own mean at SS and at FF, so that its repair meets the worst of them. The two stations are the exception. They are clocked 125 ps (north) and 50 ps (south) ahead of the others, because ``txrd_in`` has a minimum input delay of 0 from the mean arrival, and balanced stations missed hold on all 544 inputs by 61 ps at FF (run top-route-2). The early clock costs the ``txrd_in`` paths setup time that their short paths do not need, and the long station-to-station wires and the ``txrd_out`` budget gain it back. Every tree, delay and repair buffer joins the fence that it stands in, so that detailed placement keeps it in its region. A leaf whose registers stand further than 40 um from its buffer gets a second buffer at their centre, since the tree builder can hang a gated clock's few registers far apart on one leaf (88 um and 70.3 ps of clock slew at TT in run top-route-6).

Clock gates are ``ulrx_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_L``, with their test enable on ``scan_en``. We use them for wide registers that share one enable, such as the lane's context records. The wrapper opens the gate while its local reset is asserted, because a synchronous reset must see a clock edge to reach the flops behind the gate.

Pipeline
--------

The RTL is pipelined for 1.0 GHz at SS, and we aim at 18 to 22 levels of simple logic between flops. Macros, clock gates and synchronizers are used only through the wrappers in ``rtl/common``. A macro read returns its data in the cycle after the read is enabled.

Top
~~~

* ``phy_ingress`` is a two-entry registered skid buffer at the west edge, one per stream. ``phyN_ready`` comes from a flop, and each input reaches a flop through a short path.
* ``dispatch_table`` holds 64 entries of ``{enable, lane, context}`` in flops. Each entry also has a pending value and a pending bit, and each user has an open-PSDU flag that holds the binding from its first word to its last. A ring write goes only to the pending value. A scanner visits one entry per cycle, so a pending entry is checked once every 64 cycles and applied when the rule of the Interface specification (section Dispatch table) allows it. For the test that a lane context is free, the table keeps a count, for each of the 48 lane contexts, of the PSDUs that were bound to it and whose last word the lane has not yet taken.
* ``dispatch_xbar`` makes one registered lookup per stream and then writes the word into a small queue per stream and lane (16 queues). A round-robin arbiter per lane picks among the four streams' queue heads. Request, grant, pointer update and ready close in one cycle, and each lane input bus leaves from a register. The queue depth (Interface specification, section Dispatch) sets how long a burst for one busy lane can run before it holds up the same stream's words for other lanes, and the burst run measures the rate that results.
* A user's next PSDU can start on another stream while the end of its previous one is still in the first stream's ingress buffer, stage or queues. ``dispatch_order`` therefore holds a first word at lookup until the older words of its user have left the other streams' ingress buffers. It keeps, for each ingress entry and each other stream, the lookups that stream must still make, counted from its buffer when the word comes in. A word that came in during the same cycle is not older, so the two first words of a user open on two streams (a PHY error) never wait for each other. ``dispatch_xbar`` then holds the first word until no word of its user is in another stream's stage or queues. No word of a later PSDU of that user can reach those while the first word waits, so this test needs no age. The dispatch table sees each user's words in the order of the ports, and its open-PSDU flags and context counts follow that order. The decision comes from a flop, taken a cycle ahead on the values before that cycle's lookups, so a first word new at the lookup waits one cycle. A waiting first word stops its stream. The 78-byte QoS run loses 2% to this (98%, run bench-mend-1), and the workload and burst runs lose nothing.
* ``reg_block`` (``clk``) contains the register decode, the dispatch and ``dropped_words`` registers, and the ``reg_`` bus to the five partitions, with at most one access outstanding.
* ``ring_node`` (``ring_clk``) contains a delay line of eight stages of 33 bits, the node decode and the response. A frame for another node and a response pass through the delay line unchanged, so every word takes eight cycles.
* The reset pipeline has three stages on every branch, as described under Resets.
* ``txrd_station`` is a station of 544 flops with no reset and no enable. There are two, one in the north strip beside the ``txrd_in`` pins and one in the south strip beside the ``txrd_out`` pins. The bus thus takes two cycles from edge to edge.

Lane
~~~~

The lane takes one word per cycle and has one context loop that closes in one cycle.

* ``lane_ingress`` contains the input register and a skid buffer, so ``in_ready`` comes from a flop. A word whose context code is ``LANE_CONTEXTS`` or more is taken, dropped and counted in ``context_errors``. Any other word is passed on only when its context has at least four free staging lines. Otherwise ``in_ready`` falls, and every context of the lane waits.
* ``lane_context`` keeps the ``LANE_CONTEXTS`` records in flops, each behind its own clock gate that opens on its write-back. The record of the next word's context is read one stage ahead into a working register. When two consecutive words belong to one context, the working register takes the new state straight from the loop instead of the stale record (the bypass). The loop of working register, next-state logic and bypass multiplexer therefore closes in one cycle, and the record multiplexer stays outside it. A record holds the delimiter state and the remaining length, the header parser's offset and fields, the CRC-32 residue and the partial line.
* ``lane_delimiter`` checks the signature, the CRC-8 over bits 0 to 15 (a fixed XOR tree) and the length limits of a word that the context expects to be a delimiter. A zero length is padding. A bad delimiter is counted and the context hunts word by word.
* ``lane_header`` captures Frame Control, Sequence Control, QoS Control and HT Control by their byte offsets in the MPDU, with Address 4 when both DS bits are set, and decodes an HE A-Control BSR.
* ``lane_fcs`` is the CRC-32 update for one word of 1 to 4 valid bytes, inside the context loop.
* ``lane_pack`` needs no byte rotator. Every MPDU starts on a word boundary and a line holds four words, so word ``i`` of an MPDU goes to slot ``i mod 4`` of line ``i / 4``. The unused bytes of the last line are zero. The status line is formed at the end of the MPDU and written in the same cycle as the last data line.
* In ``lane_staging`` the two 256x128 banks, interleaved by line address, hold one ring of ``REGION_LINES`` lines per context. A status mark per line (512 flops) tells status lines from data lines. A write wins over a read on the same bank, and the read waits a cycle. The read side chooses among the contexts with waiting lines in round-robin order and reads only while the lane holds a credit.
* ``lane_link`` contains the lane output register (150 bits) and the credit counter, which starts at 2 after reset.

Merge
~~~~~

* ``merge_landing`` has a two-line landing buffer per lane and a registered credit return, which pulses when a line leaves the buffer.
* ``merge_arbiter`` serves the lanes whose landing buffer holds a data line at its head in round-robin order. It grants on a flop that says the write-port output buffer is not full. In the same cycle a status line from another lane may go to ``merge_desc``, so status lines take no write-port slot.
* ``buf_wr_`` and ``desc_`` leave from two-entry buffers whose flops are advanced by the ready pin itself. A registered copy of the ready alone would lose or repeat a line.
* ``merge_page`` holds the prefetch queue of four pages fed from the page allocation port. For each of the 48 lane contexts it keeps the current page, its next line, the first line and length of its open segment, and a drop flag. It forms the line address of each data line and writes a segment descriptor when a page fills inside an MPDU.
* ``merge_desc`` builds the final descriptor from each status line and queues all descriptors in the 128x64 register file. The descriptor at the head of the queue waits while the write-port output buffer still holds a line that was granted before the descriptor was written. The buffer has two entries, so this wait is short unless ``buf_wr_ready`` is held low.
* In ``merge_blockack`` the session table (64 entries of enable, user, TID and start, 23 bits each, in flops) is searched by user and TID in parallel. The scoreboards are 512 lines of 128 bits in the two block-ack banks, with one valid bit per line in flops. Updates wait in a queue of eight. A three-stage lookup finds the session of the next update while the engine reads, modifies and writes the lines of the current one, and block-ack reads take the bank first. The engine serves one update in 3 cycles inside the window and one in 6 for a move with a partial first line (see Block-ack engine).
* ``merge_bsr`` writes the 64x28 BSR table from status lines and serves register reads. A write and a read in one cycle go write first, and the read is held a cycle.

Block-ack updates
~~~~~~~~~~~~~~~~~

An update within the window reads the line of its sequence number, sets the bit and writes the line back. A line whose valid bit is clear reads as zeros, and the write sets its valid bit.

A window move clears the bits from ``start + 1024`` to ``s - 1`` and sets the bit of ``s``. We make it in this order:

#. The lines that the cleared range covers whole get their valid bits cleared.
#. A line at either end of the range that the range covers only in part gets a masked read-modify-write, which clears only the bits in the range.
#. The line that holds ``s`` is read, modified and written last. Its write also clears any bits of the range in that line, and at the same edge the session's start is committed to ``s - 1023``.

A read during the move thus returns the old start, with lines that are either old or already cleared, and never the bit of ``s`` under the old start. Valid bits alone could not make a move that starts or ends inside a line. For example, a session at start 0 with every bit set loses 1024 to 1033, and 1034 arrives. The window moves to 11, so bits 0 to 9 of line 0 must clear while bit 10 is set and bits 11 to 127 stay.

Block-ack engine
~~~~~~~~~~~~~~~~

The update path has two parts in a row, the lookup and the engine. The lookup takes the update at the head of the queue and holds at most one update. The engine behind it holds at most one update and works on one line at a time. Every stage is registered.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - registers at its edge
   * - ``MATCH``
     - enable, user and TID of all 64 sessions
     - the 64 hit bits
   * - ``SELECT``
     - hit bits
     - lowest hit as index and one-hot, and whether any session hit
   * - ``FETCH``
     - start and valid bits of the chosen session, or the commit values (below)
     - sequence number, session, start, valid bits and the move, same-line, wrap and first-line flags, all in the engine registers
   * - ``READ``
     - the line in its bank
     - nothing but the bank's output
   * - ``MODIFY``
     - bank output masked by the line's valid bit
     - the new line, through the masks of the previous section
   * - ``WRITE``
     - the new line
     - the line in its bank. At the last line of an update, the session's start and valid bits (the commit)

The fetch reads the session's record again in every cycle that it waits, and it leaves only when the engine is idle or commits at the same edge. An update whose session the engine is committing at that edge takes the commit values (the new start and valid bits) in place of the record, which still holds the old ones. This forwarding is the only bypass. A line needs none, because the next update reads its line at least one cycle after the previous write, and the bank returns what was written. An update that matches no session leaves at the fetch without using the engine. An old sequence number is found at the fetch too, and leaves when the engine could have taken it.

The pipeline waits in these cases only:

* The fetch waits for the engine, and in a cycle with a session register access, which uses the same table read.
* The engine's read and write wait for a cycle in which a block-ack read does not use their bank, and its write also for a cycle without a session write.
* A session access waits while the lookup is in ``MATCH`` or ``SELECT``, whose results a write would make stale, so for two cycles at most. A write to the session of an update already in ``FETCH`` or in the engine drops that update, whose result the write would clear anyway.

An update inside the window thus takes 3 cycles of the engine, and the lookup of the next one takes the same 3 cycles beside it, so the engine serves one update in 3 cycles (0.33 a cycle). A move with a partial first line takes 6. Each block-ack read on the engine's bank in its read or write cycle adds a cycle. With 78-byte QoS MPDUs a lane takes 21 words (82 bytes with the delimiter, padded to 84) for each update, so four lanes at one word a cycle give 4 / 21 = 0.19 updates a cycle, 57% of the engine's rate.

The block-ack read pipeline has a fixed latency of three cycles:

.. list-table::
   :header-rows: 1

   * - edge
     - block-ack read
   * - 0
     - request captured in the input register
   * - 1
     - the bank samples the line address, and the line's valid bit and the session's start are sampled at the same edge. An update's access to that bank waits
   * - 2
     - output register takes the bank data masked by the valid bit, with the start, and drives ``ba_resp_valid``, ``ba_resp_data`` and ``ba_resp_start``

Latency and rate
----------------

Two latencies are required. A line must reach the write port within 8 cycles of its staging read when nothing contends, and each lane's credit loop must close within 8 cycles. We count both from the edges below.

.. list-table::
   :header-rows: 1

   * - edge
     - staging read to write port
     - credit loop
   * - 0
     - the bank samples the read address
     - the lane output register launches a line
   * - 1
     - bank data in the lane output register
     - the landing buffer captures the line
   * - 2
     - the landing buffer captures the line
     - the line moves to the write-port buffer, and the credit register is set
   * - 3
     - the write-port buffer drives ``buf_wr_valid``
     - the lane captures the credit
   * - 4
     -
     - the lane may launch a line on that credit
   * - 5
     -
     - the same, when the line must first be read from staging

The read is decided in the cycle before edge 0, so the first path takes 4 cycles, which leaves 4 cycles of the 8 for pipeline stations. The credit loop takes 4 cycles when the next line is already waiting in the output register and 5 when it must first be read.

The credit loop has a tighter bound than 8 cycles. A 1,500-byte MPDU arrives with its 4-byte delimiter as 376 words, and it leaves as 94 data lines (1,500 / 16 = 93.75, rounded up) and one status line. At one word per cycle a lane therefore sends 95 / 376 = 0.2527 lines per cycle. Two credits over a loop of ``n`` cycles carry at most ``2 / n`` lines per cycle. With ``n`` = 8 that is 0.25, below the lane's rate, and with ``n`` = 7 it is 0.286. The loop must therefore close within 7 cycles. Ours takes 5 at most, and the 2 spare cycles allow one pipeline station on a lane bus and one on its credit return, and no more.

The write port is the limit of the block. In the workload each lane is offered one word per cycle, so the four lanes together produce 4 x 94 = 376 data lines in 376 cycles, which is one line per cycle, the full rate of the port. Status lines go to ``merge_desc`` and take no slot. The arbiter must therefore grant a data line in every cycle in which any landing buffer holds one, and each lost slot costs input rate directly. The credit link of a lane carries up to 2 / 5 = 0.4 lines per cycle, so the landing buffers stay full and the port, not the links, sets the rate.

Other sizes follow from the same figures. They are plan estimates that the bench runs measure.

* The 512 staging lines of a lane give ``REGION_LINES`` = 42 per context with 12 contexts (504 lines used). With ``buf_wr_ready`` held low in the workload, which uses 8 contexts of each lane, a lane takes about (42 - 4) x 8 = 304 lines, or about 1,200 words, before its input stops.
* Taking a page from the prefetch queue and refilling it through ``page_`` takes about three cycles (``page_ready`` from a flop, the page captured, the queue written). Four pages cover that loop when a new page is opened in every cycle.
* In the workload each MPDU gives its final descriptor and at most 94 / 128 = 0.73 segment descriptors, so about 6.9 descriptors per 376 cycles, or one per 54 cycles. The 128 entries of the descriptor queue cover about 7 us of ``desc_ready`` held low before status lines wait.
* The 64 block-ack sessions of 1,024 bits are 65,536 bits, or 512 lines in the two 256x128 banks, with 512 valid bits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - level
     - clock
     - size (um)
     - power in the IR runs
   * - staging banks 0 and 1
     - ``fakeram_256x128``
     - each lane (8 in all)
     - ``clk``
     - 16.72 x 84.0
     - 3.03 mW each, 2.83 mW from Liberty and 0.2 mW added (run lane-signoff-17)
   * - block-ack banks 0 and 1
     - ``fakeram_256x128``
     - merge
     - ``clk``
     - 16.72 x 84.0
     - 3.02 mW each, 2.82 mW from Liberty and 0.2 mW added (run merge-signoff-21)
   * - BSR table
     - ``fakeram7_64x28``
     - merge
     - ``clk``
     - 14.63 x 6.0
     - 2.82 mW from Liberty (run merge-signoff-21)
   * - descriptor queue
     - ``fakeregfile_128x64``
     - merge
     - ``clk`` on both ports
     - 8.36 x 33.6
     - 5.51 mW from Liberty, both ports (run merge-signoff-21)

The IR drop is to be taken at 3 mW or more for each 256x128 and 1.5 mW or more for each other macro. The Liberty figures come from the clock pins' internal power at 1 GHz, so the sign-off configurations of the lane and the merge add 0.2 mW to each 256x128 (``macro_mw`` in their power tables), and the top takes each partition at the power of its own run.

Each macro has its own simulation model behind its wrapper, because ``fakeram7_64x28`` ships without one and the register file's model has other ports. Their Liberty files are typical only, so sign-off derates them by 10%, and figures that rest on them are estimates. Their pins are on the left edge on M4. We place them in R0 or MX (pins west) or in MY or R180 (pins east), never rotated by 90 degrees, with the pins facing the logic that uses them.

Floorplan
---------

Partition sizes
~~~~~~~~~~~~~~~

Data flows from west to east. The die is about 380 x 202 um. The partition outlines are derived from the estimated cell areas below, at 54% utilization in the lane and 52% in the merge. Utilization counts standard cells (with taps, clock tree and buffers, without fill and decap) plus macros, over the core area. These are first estimates, and we replace them by the synthesized areas after the first synthesis.

.. list-table::
   :header-rows: 1

   * - partition
     - cells
     - cell area (estimate)
     - macro area
     - utilization
     - core area
     - outline
   * - lane
     - 22,000
     - 3,270 um\ :sup:`2` (0.149 um\ :sup:`2` a cell)
     - 2,809 um\ :sup:`2`
     - 54%
     - 11,260 um\ :sup:`2`
     - 128 x 88 um
   * - merge
     - 20,000
     - 3,570 um\ :sup:`2` (0.179 um\ :sup:`2` a cell)
     - 3,178 um\ :sup:`2`
     - 52%
     - 12,980 um\ :sup:`2`
     - 69 x 188 um

We assume a larger average cell in the merge because it is rich in flops (1,200 in the landing buffers, 1,472 in the session table and 512 valid bits).

The heights come first. Two lanes stand in a column between the 7 um north and south strips with a 12 um channel between them, so a lane is (202 - 7 - 7 - 12) / 2 = 88 um high and 11,260 / 88 = 128 um wide. The merge spans the column, 202 - 7 - 7 = 188 um, and is 12,980 / 188 = 69 um wide. The width of the die then adds up from west to east as 24 + 128 + 12 + 128 + 12 + 69 + 7 = 380 um.

Outline as built
~~~~~~~~~~~~~~~~

The floorplan stages size each partition from its synthesized cell area, with the flops counted at their scan twins' size and an allowance for repair and the clock tree, at the utilization target. The lane allows 10%. The merge allows 20%, because the hold buffers of its lane bus inputs and macro pins come at the tree stage (its cells grew from 3,810 to 4,574 um\ :sup:`2` in run merge-route-9, and the 10% allowance left it at 54.6%). The height is fixed by the column, so the width follows. The top's west region holds the top's own cells, the txrd stations aside, at 55% over the die height.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - scan growth
     - macros
     - target
     - core
     - outline
   * - lane
     - 3,026 um\ :sup:`2`
     - 368 um\ :sup:`2`
     - 2,809 um\ :sup:`2`
     - 54%
     - (3,394 x 1.10 + 2,809) / 0.54 = 12,130 um\ :sup:`2`
     - 141.48 x 87.48 um
   * - merge
     - 3,350 um\ :sup:`2`
     - 460 um\ :sup:`2`
     - 3,178 um\ :sup:`2`
     - 52%
     - (3,810 x 1.20 + 3,178) / 0.52 = 14,903 um\ :sup:`2`
     - 81.00 x 187.92 um
   * - top, west region
     - 3,850 um\ :sup:`2`
     - 
     - 
     - 55%
     - 3,850 x 1.10 / 0.55 / 201.96 = 38.18 um wide
     - 

The die is then 38.18 + 2 x (141.48 + 12) + 81.00 + 7.02 = 433.2 um wide and 87.48 + 12.96 + 87.48 + 2 x 7.02 = 201.96 um high (the mid channel is rounded up to whole row pairs). This is 49 um wider than the plan's first estimate, because the lane synthesized with 12 contexts and the top's own logic came out at about twice its estimate (floorplan reports of runs lane-route-3, merge-route-10 and top-route-2, on the frozen RTL). The regions below keep the plan's order with these widths.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west region (top rows)
     - 0 to 24
     - 0 to 202
     - PHY ingress, dispatch, ``reg_block``, ring node, reset synchronizers, clock root
   * - lane 0 (R0), lane 1 (MX)
     - 24 to 152
     - 107 to 195, 7 to 95
     - column A
   * - lane 2 (R0), lane 3 (MX)
     - 164 to 292
     - 107 to 195, 7 to 95
     - column B
   * - merge
     - 304 to 373
     - 7 to 195
     - east partition
   * - east strip (top rows)
     - 373 to 380
     - 0 to 202
     - buffers of the east ports
   * - north and south strips (top rows)
     - 0 to 380
     - 195 to 202, 0 to 7
     - txrd stations, port buffers, lane 0 and 1 buses and their repeaters
   * - vertical channels (top rows)
     - 152 to 164, 292 to 304
     - 7 to 195
     - clock trunk, register bus, reset pipeline, lane input and output buses
   * - mid channel (top rows)
     - 24 to 292
     - 95 to 107
     - clock trunk, register bus, reset pipeline, lane 2 and 3 input buses

The top's own logic, apart from the txrd stations, needs about 1,600 um\ :sup:`2` of cells at the lane's average, about a third of the 4,848 um\ :sup:`2` west region. A txrd station of 544 scan flops needs about 200 um\ :sup:`2`, which is about 27% of the strip between x 30 and 135 where it sits.

Inside the lane
~~~~~~~~~~~~~~~

The two staging banks are 84 um high in an 88 um lane, so they cannot have logic rows both above and below them, and placed in the middle they would split the lane in two. We place them side by side, flush with the lane's west edge and centred in height, both in MY so that their M4 pins face east. A gap of a few microns between them carries the west bank's pins up to M5 and M6.

* West of the banks there is no logic. The lane's ``in_`` pins sit on the west edge at the south end.
* Between the banks are only the west bank's pin escapes.
* East of the banks is all of the lane's logic in one region: ``lane_ingress`` near the south-west corner, then ``lane_context`` with ``lane_delimiter``, ``lane_header``, ``lane_fcs`` and ``lane_pack``, the staging control beside the banks' pins, and ``lane_link`` with the output register toward the north-east corner, where ``out_`` leaves. ``clk``, ``rst_n``, ``reg_`` and ``scan_`` enter on the south edge near the centre.

The following signals cross over the banks on M5 and M6, which the macros do not block:

* the 46 signals of the ``in_`` bus, from the west edge to ``lane_ingress``
* the west bank's address, enable, write, 128 write-data and 128 read-data pins, over the east bank to the staging control

They are about 320 wires, against about 1,300 M6 tracks over the 84 um of the banks at the 64 nm pitch.

In the merge, the two block-ack banks are placed near the east edge where the block-ack port leaves, with the descriptor queue and the BSR table beside them, and the landing buffers sit at the four lane entries.

Pin plan
~~~~~~~~

The lane's edges are given in its own frame. An MX copy therefore takes its inputs and clock from the mid channel and sends its outputs toward the outer strip, as an R0 copy does.

.. list-table::
   :header-rows: 1

   * - partition
     - edge
     - place
     - signals
     - wires
   * - lane
     - west
     - south (inner) end
     - ``in_`` (valid, data[31:0], user[5:0], context[3:0], first, last) and ``in_ready``
     - 46
   * - lane
     - east
     - north (outer) end
     - ``out_`` (valid, tag[20:0], data[127:0]) and ``out_credit``
     - 151
   * - lane
     - south
     - near the centre
     - ``clk``, ``rst_n``, ``reg_`` (79 wires), ``scan_`` (6 wires)
     - 87
   * - merge
     - north
     - west half
     - ``lane0_`` and its credit
     - 151
   * - merge
     - south
     - west half
     - ``lane1_`` and its credit
     - 151
   * - merge
     - west
     - north and south ends
     - ``lane2_`` at the north end, ``lane3_`` at the south end
     - 302
   * - merge
     - west
     - middle
     - ``clk``, ``rst_n``, ``reg_``, ``scan_``
     - 87
   * - merge
     - east
     - full length
     - ``buf_wr_`` (149), ``page_`` (14), ``desc_`` (66), ``ba_`` (152)
     - 381

The top's pins are listed in the Integration notes, section Pin sides.

Power grid and IR drop
----------------------

The partitions route on M1 to M6 and the top's signals on M1 to M7. M8 and M9 carry the top's power mesh, which reaches the partitions' M6 straps through via stacks. The lane's grid is symmetric about its horizontal centre line, so R0 and MX copies land under the same top straps. The top is fed from a bump pattern of a stated pitch, not over every strap.

The top's grid has three features that its floorplan needs:

* Over the txrd pins (x 29 to 136 um) no wide M7 strap can stand, since the bus takes every third M7 track. Narrow VDD and VSS straps of the minimum width take the two free tracks beside every second bit, from the south strip to the north strip, and drop to every M6 strap that they cross, the lanes' supply pins included. Without them lanes 0 and 1 and both stations drew their current along M6 from the column's edges, and the top's drop was 7.3% (run top-signoff-2).
* The M8 straps go in VSS and VDD pairs 4.1 um apart on the 21.6 um pitch, placed so that each 7 um strip holds a strap of both nets, because the stations draw most of the top's own current there.
* The core grid stops 0.9 um from a partition, inside the 1.08 um halo of the rows, so that its M5 straps still reach the outermost rail of the rows beside a partition. With the full halo the rail at the top of each band of rows below a partition was fed only from the ends of the column.

The drops of the two levels add, so the 3% allowed on each rail is shared out.

.. list-table::
   :header-rows: 1

   * - level
     - IR-drop share
     - macro power
   * - each lane
     - 1.0%
     - 6.05 mW (two 256x128)
   * - merge
     - 1.0%
     - 14.37 mW (two 256x128, two other macros)
   * - top
     - 2.0%
     - none of its own, each lane at 12.9 mW and the merge at 21.4 mW, macros included

The logic's power for the IR runs comes from the activity of the workload run, and the figures above are those of runs lane-signoff-17 and merge-signoff-21.

Long buses
----------

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - stations
     - layers
     - feedthroughs
   * - txrd
     - 544
     - north pins over column A (x 30 to 135, three M7 tracks a bit), over lanes 0 and 1, south pins in the same order
     - 2, in the north and south strips
     - M7, pins on M7
     - none
   * - lane 0 and 1 out
     - 2 x 151
     - up or down the 152 to 164 channel at the lane's outer end, along the strips over column B, into the merge's north and south edges
     - none
     - M5 and M7 vertical, M4 and M6 horizontal
     - none
   * - lane 2 and 3 out
     - 2 x 151
     - straight across the 292 to 304 channel into the merge's west edge
     - none
     - M4, M6
     - none
   * - lane 2 and 3 in
     - 2 x 46
     - along the mid channel past column A, then a short leg in the 152 to 164 channel to the lanes' west edges
     - none
     - M4 and M6, M5 and M7 for the leg
     - none
   * - lane 0 and 1 in
     - 2 x 46
     - from the west region into the lanes' west edges
     - none
     - M4, M6
     - none

The txrd bus and the lane 0 and 1 buses share the strips, so they are kept apart in x. The txrd stations sit over column A and the lane buses run over column B.

* A strip is 7 um wide. At the M4 pitch of 48 nm it has 145 tracks and at the M6 pitch of 64 nm 109, so 254 in all, or about 190 at 75% use. A lane bus needs 151 wires and a supply pair, which leaves about 37 tracks.
* The txrd bus takes three M7 tracks a bit, 544 x 3 x 64 nm = 104.4 um, which is why its pins span x 30 to 135 over column A, clear of the 152 to 164 channel.
* Between the stations the txrd wires run about 195 um on M7 with no repeater, because they pass over lanes 0 and 1. By the layer figures of the ASAP7 platform (12.5 ohm and 0.147 fF per um) a wire is about 2.4 kOhm and 29 fF, a wire delay of some 35 ps, which leaves most of the cycle to the driver and the flops. Each wire is driven by an INVx8 in the north station, since an INVx4 gave 368 ps of slew against the 320 ps limit (run top-route-4), and ends on a buffer beside its south flop, which takes the hold repair that the held wire cannot.

Both neighbours' pin order is bit 0 at the west end, ascending eastward, at the same x on both edges. A script of the project will check the routed top against this table (layers, stations and pin order, by query).

Threshold voltages
------------------

LVT is the main flavour at every level. SLVT cells are used only to close timing, and they are at most 28% of the cells at every level, for the SoC's leakage budget. The partitions are built in LVT alone. In the top only the ECO on the routed database may use SLVT, on the paths that its LVT repair could not close, on the drivers of held txrd wires that end within the slew margin of the limit, since those wires cannot be buffered, and on every buffer between the ready and page inputs (``buf_wr_ready``, ``desc_ready``, ``page_valid``) and the merge. The merge's views time those inputs only up to its pins, where they show far more setup slack than the flat paths have, since those continue through the merge's input buffers to the enables of early clock gates. The top's own repair therefore cannot judge them. The ECO takes them to SLVT once its repair is done. A chain whose hold slack at the merge pin would then fall below zero keeps its hold buffers in LVT. In run top-eco-27 that came to 150 of the top's 33,582 cells (0.4%, the targets check of run make-signoff-2).

Verification
------------

The Interface specification and a reference model in Python (``model/``) come before the RTL. The top-level testbench in ``tb/`` is written from the Interface specification by someone other than the RTL's author, and it checks the lines, descriptors, responses and registers against the model. Inputs that we write ourselves are kept in ``tests/cases/``.

Two Murphi models in ``formal/`` are run by ``make model``, outside CI, before the RTL of their units is written. Each runs at the smallest size at which requests collide, and each states in its header what it leaves out.

* The credit-link model holds one lane, its credits and its landing buffer, with a grant from the arbiter that may come or not in any cycle. It checks that no line is lost, repeated or reordered, that no buffer overflows, that the link cannot deadlock, and that the loop closes within 7 cycles.
* The block-ack model follows the lookup and the engine cycle by cycle, with the session record, the valid bits, the start, the banks, the read priority, session reads and writes, and the forwarding of the commit values into the fetch. It checks that a bit is never shown set for a sequence number that did not arrive inside the window, that the start and every line equal an ideal scoreboard whenever the engine is idle, that a session access waits two cycles at most, and that the work left in the pipeline falls in every cycle without a read, an access or a new update. It holds one session, 3 lines of 2 bits and sequence numbers modulo 18. It leaves out the update queue, updates that match no session, other sessions beyond the cycles that their accesses hold, the read port's stage after the bank read, the contents of lines whose valid bit is clear, and reset in mid-traffic. With the forwarding removed it fails, and ``make model`` runs that case too.

Each counterexample becomes a test of the bench.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 96af347, which brought in the pipelined block-ack engine. At that commit the sign-off bench passed its twelve runs of the time with an input rate of 100% on the workload and on 78-byte QoS MPDUs, line and branch coverage are 99.8% at the top, and the mutant draw catches 28 of 30 and 19 of 20 in control logic (run rtl-freeze-1). A later change to the RTL needs a reason from a report, a review or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - module
     - change
     - reason
   * - ``merge_registers``
     - ``session_request`` comes from a flop of its own, loaded with the value that ``busy & is_session`` takes in the next cycle, so the port's behaviour is unchanged in every cycle
     - the merge's setup miss of -45.6 ps at SS runs from ``u_registers.address[9]`` through the session decode and the 64-way table read select into ``u_blockack.last`` (21 cells, sign-off report of run merge-signoff-6)
   * - ``merge_page``
     - the page queue's entries are written under a registered one-hot write select, loaded with ``page_ready`` and the decoded write pointer of the next cycle, so ``page_valid`` reaches each entry through one gate and the port's behaviour is unchanged in every cycle
     - ``page_valid`` to ``u_page.queue[9]`` missed by 2.6 ps at SS in the merge alone through six cells and a buffer to 24 loads (run merge-signoff-13), and the page inputs missed in flat timing (run flat-timing-7)
   * - ``merge_output_buffer``
     - the head entry also loads while the buffer is empty and ready is high, and the tail loads on every push behind a valid head, so that ``buf_wr_ready`` and ``desc_ready`` reach only the head's clock gates, through one gate. The ports show the same lines and descriptors in every cycle in which valid is high, and only the data held under a low valid changes
     - ``buf_wr_ready`` reached the tail's clock gate through five cells and kept 2.6 ps at SS in the merge alone (run merge-signoff-15), and both ready inputs missed setup by 38.1 ps in flat timing (run flat-timing-8)
   * - ``dispatch_order`` (new), ``dispatch_xbar``, ``phy_ingress``, ``dispatch_queue``
     - a first word waits at lookup for the older words of its user in the other streams' ingress buffers, stages and queues (section Pipeline, Top)
     - a user's next PSDU on another stream overtook the end of its previous one and was parsed as part of it (bench runs stream_change and stream_error, which fail at 16c65bc)
   * - ``lane_pack``
     - Frame Control with its flags, Sequence Control, QoS Control and HT Control with ``bsr`` read as zero when the field ends past the bytes received
     - a field cut by the end of a short MPDU was reported from its received bytes (bench run short_fields, which fails at 16c65bc)
   * - ``dispatch_order``
     - the stream's own element of ``fresh`` is driven from ``always_comb``, as the other elements are, in place of a continuous assignment
     - Icarus 13 rejects a variable driven by both kinds of assignment, so the four-state run did not compile (run latency-7)

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - workload
     - four streams valid in every cycle, 1,500-byte MPDUs, eight users per stream interleaved word by word, two of them on each lane. Prints ``FIGURE input_rate_pct`` (accepted words over four per cycle in the measured window), goal at least 95, and gives the activity for power
   * - interleave
     - users interleaved word by word over streams and lanes, two streams to one lane in one cycle, MPDU lengths from 14 to 11,454 bytes, padding delimiters
   * - truncated
     - PSDUs that end inside an MPDU, and a ``first`` that closes an open PSDU
   * - blockack
     - window jumps of 1 to 4095, reads in every cycle during updates, the move from start 0 with 1024 to 1033 lost, ``ba_resp_start``, session writes during updates, and the updates of one fresh session held behind reads of their bank and then made back to back, so that each fetch takes the commit values of the update before it. ``make bench-fault`` runs it on an engine without that forwarding, where it must fail
   * - bsr
     - BSR table reads while status lines arrive
   * - backpressure
     - random stalls of ``buf_wr_ready`` and ``desc_ready``, ``buf_wr_ready`` held low with ``desc_ready`` high, a full descriptor queue
   * - pages
     - MPDUs that cross pages, a dry page pool and its refill, dropped MPDUs that must not be acknowledged
   * - ring
     - register accesses, frames for other nodes, back-to-back requests answered as busy, dispatch writes in mid-PSDU, the context steal case and the pending bit
   * - core_reset
     - core reset alone in mid-traffic, with BSR reports among the MPDUs, and during ring traffic, then a PHY word and a ring access in the first cycle after it. All 64 BSR entries must then read as zero, although the macro still holds the entries written before the reset
   * - ring_reset
     - ring reset alone in mid-traffic, then a ring access in the first ``ring_clk`` cycle after it
   * - burst
     - two streams with 64-word bursts for lanes 0 and 1 in phase, then 78-byte QoS MPDUs on all four streams. Prints ``FIGURE short_mpdu_rate_pct``, goal at least 95
   * - cases
     - directed cases from ``tests/cases/`` (bad delimiters and the hunt, length limits, header variants, fields past the end, out-of-range context codes, disabled users)
   * - short_fields
     - QoS, four-address and management frames cut inside Sequence Control, QoS Control or HT Control, with sessions on TID 0 and 9. Checks the descriptors, both scoreboards and that no BSR entry is written
   * - stream_change
     - user 0 sends 300 single-subframe PSDUs, each on the next stream and offered in the cycle after the previous last word was taken, while users 1 to 3 fill lane 0 from streams 1 to 3. Every MPDU must arrive whole
   * - stream_error
     - user 0 open on two streams at once, 24 times, with the mixed MPDUs counted but not judged, then its next PSDU on a third stream, which must be parsed whole
   * - ingress_order
     - user 0 alternates 64 times between a one-subframe PSDU on the crowded stream 1 and a one-word PSDU on stream 0, each offered in the cycle after the last word before it was taken, and each PSDU on stream 1 pauses 80 cycles after its first word. That first word must stay behind the one-word PSDU while it waits in the ingress buffer of stream 0

The bench keeps the twelve runs that sign-off allows, so short_fields and ingress_order follow the directed cases in the cases run, and stream_change and stream_error follow the interleave run.

A separate latency testbench measures both 8-cycle bounds with probes on the staging read and the credit signals. The bench also runs on the netlists of all three levels, gate-level simulation starts from random flop states, and a short four-state simulation in Icarus checks that no control output is unknown after reset. A scan shift simulation passes a pattern through each chain in the shift mode. Sign-off runs the bench, coverage and mutants. Results go to the run records, and the figures in this document remain plan estimates until those records replace them.
