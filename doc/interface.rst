Interface specification
=======================

SALEP-ULRX takes the PSDU words of an uplink trigger-based OFDMA PPDU from four PHY streams, splits each user's A-MPDU into MPDUs, checks delimiters and FCS, parses the MAC header and writes each MPDU into the shared buffer, described by one or more descriptors. It keeps the block-ack scoreboards and the last buffer-status report of each station, and it carries the transmit path's 544-bit read-data bus from its north edge to its south edge.

This document gives what is seen at the ports and registers of ``ulrx_top``, and the partition ports of ``ulrx_lane`` and ``ulrx_merge``. The testbench is written from it. Bytes are numbered in the order they are received, and byte ``k`` of a bus lies in bits ``8k+7`` to ``8k``. Bit ``Bn`` of an 802.11 field is bit ``n`` of the little-endian value.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANE_CONTEXTS``
     - 12
     - user contexts in one lane (6 to 12 allowed), set in ``ulrx_pkg``
   * - ``REGION_LINES``
     - ``2 * floor(256 / LANE_CONTEXTS)`` (42)
     - staging lines of one context
   * - ``RING_NODE``
     - 5'd9
     - node number of the register ring interface
   * - ``PAGE_LINES``
     - 128
     - 16-byte lines in one shared-buffer page (2 KiB)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 1.0 GHz; every port but ``ring_*`` is sampled and driven on its rising edge
   * - ``rst_n``
     - in
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, asynchronous, active low

``rst_n`` is synchronized by two flops and then delayed by a reset pipeline of three flops, so the core logic leaves reset on the fifth to sixth rising edge of ``clk`` after ``rst_n`` rises. ``ring_rst_n`` is synchronized by two flops of ``ring_clk``. Both clocks must run during a reset. ``rst_n`` must stay low for at least 10 ``clk`` cycles and two ``ring_clk`` cycles, so that the ring node sees the core reset, and ``ring_rst_n`` for at least two ``ring_clk`` cycles.

Core reset alone (``rst_n`` low, ``ring_rst_n`` high):

* Every core register, context, counter, queue, page and session is cleared. Memory contents are not cleared, but nothing reads them as valid after reset (staging lines are tracked by pointers, block-ack lines by valid bits, BSR entries and descriptors by their own valid state).
* ``phyN_ready``, ``page_ready`` and ``ba_req_ready`` are low, and ``buf_wr_valid``, ``desc_valid`` and ``ba_resp_valid`` are low from the fourth rising edge of ``clk`` after ``rst_n`` falls until the core leaves reset. Data in flight is lost. Pages taken from ``page_`` before the reset are not returned.
* The ring keeps running. A ring request to this node is answered with the error flag, and raises no core access (see `Register ring`_). An access that was in progress when the reset came is answered with the error flag.
* ``txrd_out`` keeps following ``txrd_in`` two cycles later.

Ring reset alone (``ring_rst_n`` low, ``rst_n`` high):

* The ring node's delay line is cleared, and ``ring_out_valid`` is low until the reset ends. Frames on the ring during the reset are lost.
* A core access that was in progress completes in the core, and its result is dropped. The core logic and every other port are not affected.

After either reset ends, the first transfer that the ports allow is accepted in full:

* A PHY word presented in the first cycle after the core leaves reset is taken in the first cycle in which ``phyN_ready`` is high.
* The ring node leaves reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Words sampled from the second edge on pass, and a frame whose header is lost is lost whole. A request whose header is sampled at the second edge or later is served.
* The ring node sees the core's reset through a synchronizer, after a hold of 16 ``clk`` cycles that lets it see even a short reset. It therefore takes the core as in reset until at most 17 ``clk`` cycles plus four ``ring_clk`` cycles after the core leaves reset, and a request whose header arrives in that window gets the error flag. The first request after it is served.

PHY streams
-----------

Four streams, ``N`` = 0 to 3, on the west edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``phyN_valid``
     - in
     - a word is offered
   * - ``phyN_ready``
     - out
     - the word is taken in this cycle if ``phyN_valid`` is high; driven from a flop
   * - ``phyN_data[31:0]``
     - in
     - four PSDU bytes, byte 0 in bits 7 to 0
   * - ``phyN_user[5:0]``
     - in
     - user (station) index of the word
   * - ``phyN_first``
     - in
     - first word of that user's PSDU
   * - ``phyN_last``
     - in
     - last word of that user's PSDU

A transfer happens in a cycle with ``valid`` and ``ready`` both high. ``valid`` and the payload may change at any time while ``ready`` is low. Words of one user keep their order, and the words of different users may be interleaved word by word. Every word of a user's PSDU arrives on one stream. A user whose PSDU is open on two streams at once is a PHY error, and its MPDUs whose words are mixed are truncated or fail their FCS or delimiter checks. A PSDU of one word has both ``first`` and ``last`` set. The PSDU length is a multiple of four bytes, so every word is whole.

A user that starts a new PSDU (``first``) while its previous PSDU is open closes the open one as if its last word had come. The PHY must end every PSDU with ``last`` or with the user's next ``first``: a PSDU left open holds its user's pending dispatch write, and any write that claims its context, until one of them comes or the core is reset.

Dispatch
~~~~~~~~

Each word is looked up in the dispatch table by its user. An entry holds ``enable``, ``lane[1:0]`` and ``context[3:0]``. A word whose entry is disabled is taken and dropped, and counted in the stream's ``dropped_words`` counter. A word whose context code is ``LANE_CONTEXTS`` or more is passed to the lane, which drops and counts it (``context_errors``).

A user's binding is held from its first word to its last. Table writes are deferred (see `Dispatch table`_), so the words of one PSDU always go to one lane and context.

Each stream has a queue of four words per lane, and a stream stops when the queue of its next word's lane is full. Each lane takes at most one word per cycle, chosen round robin among the streams that have a word for it. Two streams whose users map to one lane in the same cycle are served in turn, one word per cycle, and neither word is lost. The order between the words of different users is free. A user's next PSDU may come on any stream, and its words follow those of its previous PSDU.

A-MPDU format
~~~~~~~~~~~~~

A PSDU is a sequence of A-MPDU subframes. Each starts with a four-byte delimiter:

.. list-table::
   :header-rows: 1

   * - bits (of the delimiter word)
     - field
   * - 0
     - EOF (not used)
   * - 1
     - reserved (not used)
   * - 3 to 2
     - MPDU length, bits 13 and 12
   * - 15 to 4
     - MPDU length, bits 11 to 0
   * - 23 to 16
     - CRC-8
   * - 31 to 24
     - signature, 0x4E

The CRC-8 covers bits 0 to 15. A register ``c[7:0]`` starts at 0xFF. For each bit ``b`` from bit 0 to bit 15, ``f = c[7] ^ b``, ``c`` shifts left by one, and if ``f`` is set ``c`` is XORed with 0x07. The field holds ``~c`` with ``c[7]`` in bit 16 and ``c[0]`` in bit 23.

A delimiter is good when its signature is 0x4E, its CRC-8 matches and its length is 0 or within 14 to 11,454. A good delimiter of length 0 is padding and is skipped. A good delimiter of length ``L`` is followed by the MPDU in ``ceil(L / 4)`` words. The last of these holds ``L mod 4`` bytes of the MPDU (four if that is 0), and its other bytes are padding. The next word is again a delimiter.

A word checked as a delimiter that is not good is a bad delimiter. The lane counts it (``delimiter_errors``) and then hunts: it checks every following word as a delimiter, counting none of them, until one is good. A good delimiter ends the hunt.

MPDU parsing
~~~~~~~~~~~~

Each MPDU is parsed from its first byte. Frame Control (FC) is bytes 0 and 1, Sequence Control bytes 22 and 23. With ``type = FC[3:2]``, ``subtype = FC[7:4]``:

* ``addr4`` is ``FC[8] & FC[9]``, and Address 4 is bytes 24 to 29.
* ``qos`` is ``type == 2 && subtype[3]``. QoS Control is bytes 24 and 25, or 30 and 31 when ``addr4`` is set, and is zero when ``qos`` is clear (TID 0).
* ``htc`` is ``FC[15] && (qos || type == 0)``. HT Control is the four bytes from byte ``24 + 6 * addr4 + 2 * qos``, and is zero when ``htc`` is clear.
* ``bsr`` is ``htc && HTC[1:0] == 3 && HTC[5:2] == 3``: an HE A-Control whose first control subfield is a buffer-status report, whose 26 bits of control information are ``HTC[31:6]``.

A field that lies wholly or partly past the end of the bytes received is absent, and reads as zero in the status line, with ``qos``, ``htc`` and ``addr4`` for Frame Control and ``bsr`` for HT Control. Fields are taken at these offsets whatever the frame's length, so in a short frame a field may overlap the FCS.

The FCS is the last four bytes. The lane runs the reflected CRC-32 (polynomial 0xEDB88320, register preset to 0xFFFFFFFF, bytes taken bit 0 first) over all ``L`` bytes, FCS included. The FCS is good when the register then holds 0xDEBB20E3.

Truncation
~~~~~~~~~~

When a PSDU's last word arrives inside an MPDU, or a new ``first`` closes an open PSDU inside an MPDU, the MPDU is closed as truncated, with ``fcs_ok`` clear. An MPDU opens with its first byte. A good delimiter that is the last word of its PSDU, or is followed at once by a new ``first``, therefore opens no MPDU, and nothing is written or counted for it.

Every PSDU starts by expecting a delimiter, so a bad first delimiter is counted even if the previous PSDU ended while hunting. Words of a context that has no open PSDU (no ``first`` since its last ``last``) are processed as if the PSDU were still open: after a ``last`` the context expects a delimiter, an MPDU that such words complete is closed as usual, and one that they leave open is closed as truncated by the next ``first`` or ``last``.

Staging and the lane bus
~~~~~~~~~~~~~~~~~~~~~~~~

Each MPDU is written into its context's staging region as data lines, byte 0 of the MPDU in byte 0 of the first line, 16 bytes a line, and the last line filled from byte 0 with its unused bytes zero. A status line follows the last data line. Delimiters and padding are not written. A context's lines leave the lane in the order they were written. Lines of different contexts are interleaved, and their order is free.

The region of a context is a ring of ``REGION_LINES`` lines. A word is taken from the lane's input only when its context has at least four free lines. A context with a full region stalls the lane's input, so the other contexts of the lane wait as well.

A staging write and a staging read that meet on one bank in one cycle are resolved in favour of the write. The read is made in a later cycle. The two banks are interleaved by line address, so a data line and the status line written in one cycle always go to different banks.

Status line
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13 to 0
     - bytes of the MPDU received (``L`` unless truncated)
   * - 14
     - ``fcs_ok``
   * - 15
     - ``truncated``
   * - 31 to 16
     - Frame Control
   * - 47 to 32
     - Sequence Control
   * - 63 to 48
     - QoS Control (zero if absent)
   * - 95 to 64
     - HT Control (zero if absent)
   * - 96
     - ``qos``
   * - 97
     - ``htc``
   * - 98
     - ``addr4``
   * - 99
     - ``bsr``
   * - 127 to 100
     - zero

Shared-buffer write port
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``buf_wr_valid``
     - out
     - a line is offered; driven from a flop
   * - ``buf_wr_ready``
     - in
     - the shared buffer takes the line in this cycle
   * - ``buf_wr_addr[18:0]``
     - out
     - line address, ``{page[11:0], line[6:0]}``
   * - ``buf_wr_data[127:0]``
     - out
     - the line, MPDU byte ``16n`` in bits 7 to 0

Once ``buf_wr_valid`` is high, the line and address hold until taken. Every data line is written exactly once, and a context's lines keep their order. ``buf_wr_ready`` may be low for any number of cycles, and no line is lost or repeated. Status lines are not written.

Page allocation port
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``page_valid``
     - in
     - a free page is offered
   * - ``page_ready``
     - out
     - the page is taken in this cycle; driven from a flop
   * - ``page_id[11:0]``
     - in
     - the page number

The block keeps a prefetch queue of four free pages. Each lane context owns a current page and fills it line by line from line 0. A context takes a new page from the queue when its next data line needs one: when it has no page, or its page is full. Lines of a context's next MPDU continue in the same page. The block never returns a page: the reader frees a page after it has seen a descriptor with ``page_end`` set for it.

A data line that finds no page in the queue is dropped, and so is every later data line of its MPDU. The MPDU's final descriptor then has ``dropped`` set. The next MPDU of that context tries again. A dry page pool therefore never blocks status lines or other contexts.

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``desc_valid``
     - out
     - a descriptor is offered; driven from a flop
   * - ``desc_ready``
     - in
     - the descriptor is taken in this cycle
   * - ``desc_data[63:0]``
     - out
     - the descriptor

Each MPDU gives one descriptor for each page segment, in order, and the last of them is its final descriptor, with ``mpdu_end`` set. A segment descriptor (``mpdu_end`` clear) is written when a context's page is full and the next data line of the same MPDU is taken, or that line is dropped. A final descriptor is written when the status line is taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - in
   * - 63
     - ``mpdu_end``
     - all
   * - 62
     - ``page_end``: the segment ends at the last line of its page
     - all
   * - 61 to 56
     - user
     - all
   * - 55 to 37
     - line address of the segment's first line
     - all
   * - 36 to 29
     - lines in the segment (0 to 128)
     - all
   * - 28
     - ``fcs_ok``
     - final
   * - 27
     - ``truncated``
     - final
   * - 26
     - ``dropped`` (a line of the MPDU found no page)
     - final
   * - 25 to 22
     - TID (QoS Control bits 3 to 0)
     - final
   * - 21 to 10
     - sequence number (Sequence Control bits 15 to 4)
     - final
   * - 9 to 4
     - ``{type[1:0], subtype[3:0]}``
     - final
   * - 3 to 0
     - bytes received modulo 16 (bytes used in the last line, 0 meaning 16 when there are lines)
     - final

Bits 28 to 0 of a segment descriptor are zero. A final descriptor with no lines (an MPDU whose remaining lines were all dropped) has a line address of zero and ``page_end`` clear. A segment that ends exactly at the end of its page, and the MPDU with it, gives a final descriptor with ``page_end`` set.

A descriptor is offered on ``desc_`` only after every data line that was taken for the shared buffer before the descriptor was written has been accepted on ``buf_wr_``. A reader that sees a descriptor therefore finds all of its lines in the buffer, even while ``buf_wr_ready`` is held low and ``desc_ready`` is high.

The descriptor queue holds 128 descriptors, and the port's output buffer two more. Status lines wait while 127 are queued, keeping one entry for a segment descriptor, and data lines that would write a segment descriptor wait while 128 are. Other data lines go on.

Block-ack read port
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``ba_req_valid``
     - in
     - a bitmap line is requested
   * - ``ba_req_ready``
     - out
     - high whenever the core is out of reset; driven from a flop
   * - ``ba_req_session[5:0]``
     - in
     - session
   * - ``ba_req_line[2:0]``
     - in
     - line of the session's scoreboard
   * - ``ba_resp_valid``
     - out
     - the response, exactly three cycles after the request was taken
   * - ``ba_resp_data[127:0]``
     - out
     - the scoreboard line
   * - ``ba_resp_start[11:0]``
     - out
     - the session's window start, sampled with the line

Each of the 64 sessions has a scoreboard of 1,024 bits in 8 lines. The bit for sequence number ``s`` is bit ``s mod 128`` of line ``(s mod 1024) / 128``. Every sequence number in the window ``start`` to ``start + 1023`` (modulo 4096) has its own bit, and a bit is set only if that MPDU arrived. A request can be taken in every cycle, and requests take priority over scoreboard updates, so the latency never changes.

Scoreboard updates
~~~~~~~~~~~~~~~~~~

A status line updates the scoreboard of the session whose ``user`` and TID match its user and QoS TID, when the session is enabled, ``qos`` and ``fcs_ok`` are set, and ``truncated`` and ``dropped`` are clear. With ``d = (s - start) mod 4096``:

* ``d < 1024``: the bit of ``s`` is set.
* ``1024 <= d < 2048``: the window moves to start at ``s - 1023``. The bits of sequence numbers ``start + 1024`` to ``s - 1`` are cleared, and the bit of ``s`` is set.
* ``d >= 2048``: the sequence number is old, and nothing changes.

``ba_resp_start`` is the start before a move until every bit of the move is written, and the bit of the new sequence number is never shown before that. A response that meets a window move may show bits of sequence numbers that the move passes over as clear. A bit is never shown set for a sequence number whose MPDU did not arrive inside the window.

Updates wait in a queue of eight and are made one at a time, in order. Status lines wait only while that queue is full, so a status line leaves its landing buffer, and returns its credit, without waiting for the scoreboard.

Block-ack update and read on one line or bank: the read is made in its own cycle and the update's access waits. A read of a line whose update has not yet been written returns the line without that update, and with the start before it.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``ring_in_valid``
     - in
     - a ring word, on ``ring_clk``
   * - ``ring_in_data[31:0]``
     - in
     - the word
   * - ``ring_out_valid``
     - out
     - a ring word; driven from a flop
   * - ``ring_out_data[31:0]``
     - out
     - the word; driven from a flop

The ring carries frames of two words: a header and a data word, in consecutive cycles. The header is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - response (0 in a request)
   * - 30
     - write
   * - 29
     - error (0 in a request)
   * - 28 to 24
     - node
   * - 23 to 16
     - tag, returned unchanged
   * - 15 to 0
     - word address in the node

Every word passes from ``ring_in_`` to ``ring_out_`` exactly eight ``ring_clk`` cycles later. A request whose node is ``RING_NODE`` leaves as a response: bit 31 set, the error flag in bit 29, the rest of the header unchanged, and the data word replaced by the register's value (a read) or the written value (a write). Other frames, and responses, pass unchanged.

The error flag is set, and no register is read or written, when:

* the ring node takes the core as in reset when the header arrives (see `Clocks and resets`_),
* an earlier access has not yet completed its handshake with the core: a request whose header comes fewer than 7 ``ring_clk`` cycles after that of the last request served gets the flag, and one that comes 12 or more cycles after it is served.

The error flag is also set if the access does not complete within the eight cycles. The core access then still completes. With the core out of reset, an access always completes in time.

Core reset during an access: the response has the error flag, and a write may or may not have been made. After the core leaves reset, no request that was raised before it is served again.

Register map
~~~~~~~~~~~~

Address bits 15 to 12 select the unit. Unmapped addresses read as zero, and writes to them and to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - fields
   * - 0x0000 + u (u < 64)
     - dispatch entry of user ``u``
     - RW
     - write: ``[6]`` enable, ``[5:4]`` lane, ``[3:0]`` context, ``[31:7]`` ignored. Read: ``[31]`` pending, ``[14:8]`` the last value written, pending or not, ``[6:0]`` binding in use
   * - 0x0040 + N (N < 4)
     - ``dropped_words`` of stream ``N``
     - RO
     - 32-bit count of words taken for disabled users
   * - 0x1000 + 0x1000 * k (k < 4)
     - lane ``k`` ``mpdus``
     - RO
     - 32-bit count of status lines written
   * - 0x1001 + 0x1000 * k
     - lane ``k`` ``fcs_errors``
     - RO
     - status lines with ``fcs_ok`` and ``truncated`` clear
   * - 0x1002 + 0x1000 * k
     - lane ``k`` ``delimiter_errors``
     - RO
     - bad delimiters (see `A-MPDU format`_)
   * - 0x1003 + 0x1000 * k
     - lane ``k`` ``truncated``
     - RO
     - MPDUs closed as truncated
   * - 0x1004 + 0x1000 * k
     - lane ``k`` ``context_errors``
     - RO
     - words dropped for a context code of ``LANE_CONTEXTS`` or more
   * - 0x5000 + j (j < 64)
     - block-ack session ``j``
     - RW
     - ``[31]`` enable, ``[21:16]`` user, ``[15:12]`` TID, ``[11:0]`` window start. A write clears the session's scoreboard. A read gives the current start in ``[11:0]`` and zero in ``[31:12]``
   * - 0x5040 + u (u < 64)
     - BSR of user ``u``
     - RO
     - ``[27]`` valid, ``[26]`` power management (FC bit 12), ``[25:0]`` the BSR control information
   * - 0x5080
     - ``dropped_mpdus``
     - RO
     - MPDUs with ``dropped`` set in their final descriptor
   * - 0x5081
     - ``descriptors``
     - RO
     - descriptors written into the queue

Counters wrap at 2^32.

Dispatch table
~~~~~~~~~~~~~~

A write to a dispatch entry sets its pending value and its pending bit. The pending value is applied, and the pending bit cleared, in a cycle in which all of these hold:

* the user has no open PSDU (its last word has been looked up, or it has sent none since reset),
* no stream looks up that user in that cycle,
* if the pending value is enabled, its lane and context are free: the lane has taken the last word of every PSDU that was bound to that context.

A pending entry is checked once every 64 cycles or sooner. Software that moves users between contexts should read the pending bit of a moved user before it triggers that user again. A second write to a pending entry replaces its pending value. Two enabled entries that name one context are a software error, and the lane then merges the two users' words.

BSR table
~~~~~~~~~

A status line with ``bsr`` and ``fcs_ok`` set, and ``truncated`` clear, writes the BSR entry of its user: valid, FC bit 12 and ``HTC[31:6]``. Entries are never cleared but by reset, which makes them all read as zero. A BSR write and a register read of the table in one cycle: the write is made first, and the read is made in the next cycle and returns the new value.

Block-ack sessions
~~~~~~~~~~~~~~~~~~

A session register write waits until an update in progress has finished, and then takes effect before the next update. The session's scoreboard is then clear, with its window at the written start. Updates already in the queue when the write is made may be applied before or after it: that order is free.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``txrd_in[543:0]``
     - in
     - north edge
   * - ``txrd_out[543:0]``
     - out
     - south edge, ``txrd_in`` of two cycles before

The bus has no reset and no enable. Bit 0 lies at the west end of both edges, and the bits ascend eastward, at the same x on both edges.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``scan_en``
     - in
     - shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - test mode: the reset synchronizers are bypassed by ``rst_n`` and ``ring_rst_n``, and the macros' chip enables are held off
   * - ``scan_in[12:0]``
     - in
     - chain inputs
   * - ``scan_out[12:0]``
     - out
     - chain outputs

In the functional mode ``scan_en`` and ``scan_mode`` are 0. Chains 0 to 7 pass through the lanes (lane ``k`` holds chains ``2k`` and ``2k+1``), chains 8 and 9 through the merge, 10 and 11 through the top's ``clk`` registers and 12 through its ``ring_clk`` registers. Chains are inserted after synthesis.

Partition ports
---------------

The partitions are clocked by ``clk`` only, and their ``rst_n`` is synchronous, already aligned by the top's reset pipeline.

Register bus (``reg_``), at each partition:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``reg_valid``
     - in
     - one-cycle request to this partition
   * - ``reg_write``
     - in
     - write
   * - ``reg_addr[11:0]``
     - in
     - word address within the partition
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_done``
     - out
     - one-cycle completion, 1 to 8 cycles after ``reg_valid``
   * - ``reg_rdata[31:0]``
     - out
     - read data, with ``reg_done``

At most one request is outstanding.

Lane input bus (``in_``), from the top's dispatch crossbar:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``in_valid``
     - in
     - a word
   * - ``in_ready``
     - out
     - the word is taken; driven from a flop
   * - ``in_data[31:0]``, ``in_user[5:0]``, ``in_first``, ``in_last``
     - in
     - the PHY word
   * - ``in_context[3:0]``
     - in
     - the context from the dispatch table

Lane bus (``out_`` at a lane, ``laneK_`` at the merge):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``out_valid``
     - out
     - a line, for one cycle; driven from a flop
   * - ``out_tag[20:0]``
     - out
     - ``[3:0]`` context, ``[4]`` status line, ``[10:5]`` user, ``[20:11]`` line index in the MPDU (for a status line, the number of data lines)
   * - ``out_data[127:0]``
     - out
     - the line
   * - ``out_credit``
     - in
     - one-cycle credit return from the merge

A lane may send a line only while it holds a credit. It holds two credits after reset, and gets one back for each ``out_credit`` pulse. The merge returns a credit when a line leaves its landing buffer, so a landing buffer of two lines never overflows.
