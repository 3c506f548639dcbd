Interface
=========

Mimulus-FTL is one quad of a CXL flash expander. The top, ``ftl_quad``, translates
logical pages through a map cache and hands reads to four copies of the channel
partition ``ftl_channel`` (``u_chan0`` to ``u_chan3``). This document gives every port
of both levels and what is seen at them, closely enough to verify the block from.
Register-level detail inside the block is in the specification.

All ports are active high unless the name ends in ``_n`` or is ``presetn``. A
valid/ready pair transfers on a rising clock edge where both are 1. A valid, once
raised, stays up with its data unchanged until the transfer, as AXI4 requires of
every valid/ready port here.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``RQ_DEPTH``
     - 28 (8 to 28 accepted)
     - read-queue entries per die
   * - ``SLOTS``
     - 4
     - program/erase slots per die
   * - ``DIES``
     - 8
     - dies per channel
   * - ``MSHRS``
     - 16
     - outstanding map-line fetches
   * - ``PARK``
     - 8
     - park-buffer entries, and the most lookups in flight between edge 0 and edge 3
   * - ``WAITERS``
     - 4
     - loads that can wait on one MSHR
   * - ``WRITES``
     - 8
     - outstanding AXI4 writes
   * - ``CPL_DEPTH``
     - 32
     - completion-queue entries at the top
   * - ``PD_DEPTH``
     - 16
     - program-data FIFO words in a partition
   * - ``CW_DEPTH``
     - 16
     - codeword FIFO words in a partition

They live in the package ``ftl_pkg`` and are never overridden at an instance.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock (top)
     - partition pin
     - period, func
     - period, shift
     - reset (top)
     - partition pin
     - minimum reset
   * - ``core_clk``
     - ``core_clk``
     - 0.909 ns
     - 10 ns
     - ``core_rst_n``
     - ``core_rst_n``
     - 200 ns
   * - ``fl<n>_txclk``
     - ``txclk``
     - 1.25 ns
     - 10 ns
     - ``fl<n>_txrst_n``
     - ``txrst_n``
     - 40 ns
   * - ``fl<n>_rclk``
     - ``rclk``
     - 1.25 ns
     - 10 ns
     - ``fl<n>_rxrst_n``
     - ``rxrst_n``
     - 40 ns
   * - ``pclk``
     - none
     - 10 ns
     - 10 ns
     - ``presetn``
     - none
     - 200 ns
   * - ``fl<n>_txclk_fwd`` (output)
     - ``txclk_fwd``
     - 1.25 ns
     - 10 ns
     - none
     - none
     - none

Every pair of clocks is asynchronous. ``rclk`` is frequency-locked to ``txclk`` at
an unknown phase, and we treat it as asynchronous as well. Every clock runs while
any reset is asserted.

Each reset is asserted asynchronously and released through a two-flop synchronizer
in its own domain. A reset also reaches, through synchronizers, every domain that
shares a FIFO or handshake with its domain, and there it resets that FIFO or
handshake and aborts the work that depends on it (see `Resets`_). The minimum
lengths above cover the slowest clock that each reset reaches (``pclk`` for
``core_rst_n`` and ``presetn``, ``core_clk`` and ``txclk`` for the channel resets),
two synchronizer stages and the handshakes that must clear, with margin. A shorter
pulse is not supported.

Top ports (``ftl_quad``)
------------------------

Every core-side, AXI4 and APB port has a register at the pin. The scan and test
ports have none of their own: once the chains are stitched, ``scan_in`` and
``scan_out`` are the ends of the chains, and ``scan_en`` (to every scan flop) and
``test_mode`` (to every clock gate and reset synchronizer) are not registered.
The column "at the pin" of each port table gives what the port audit
(``make port-audit``) finds in the synthesized netlist: an output comes from a
flop (through at most the inverter of the flop's inverted output), and an input
reaches its flops through the logic levels given, before the port buffer that
the layout flow adds. Constant outputs, unread inputs and the scan ports before
stitching are named as such. The figures are of commit 579cc96 (both levels'
netlists of ``make port-audit``). ECO 1 changes only ``cmd_valid``, which reaches
the ``cmd_ready`` flop through 2 levels. Its synthesized top passes the audit (846
port bits, none failing), run on the patched RTL against the partition views of the
1.0 build, also with the reset gate in front of the three ready registers (commit
2cb546c).

Request port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
     - at the pin
   * - ``req_valid``
     - in
     - 1
     - a read request is offered
     - through 2 levels
   * - ``req_ready``
     - out
     - 1
     - the request is taken and accepted on this edge; a register, 1 only when the lookup pipeline's edge 0 is free for it
     - from a flop
   * - ``req_addr``
     - in
     - 46
     - byte address. ``req_addr[45:12]`` is the logical page number (LPN); bits 11:0 are ignored
     - through 2 levels
   * - ``req_tag``
     - in
     - 16
     - returned as ``dec_tag`` with every word of the page's codeword
     - through 1 level

A request translates its LPN to a 32-bit physical address (PA) through the map
cache and, on a miss, the map table in DRAM. The read is queued on die ``PA[29:27]``
of channel ``PA[31:30]`` with in-die address ``PA[26:0]``. Its codeword later
leaves on the decoder port under ``req_tag``. Tags need not be unique, but the
bench uses unique tags to match codewords with requests.

A request is taken on an edge where ``req_valid`` and ``req_ready`` are both 1, and
it is accepted on that edge: the edge writes it into the lookup pipeline's pin
register. ``req_ready`` comes from a register. It is 1 only when the invalidate
sweep after a core reset is done, ``CTRL.ENABLE`` is 1, a park-buffer entry can be
reserved for the request, the pipeline's edge 0 is free for it on the next edge,
and no load that missed is held for (a waiter whose die keeps a hit parked; see the
specification, sections Lookup pipeline and Miss unit). While fills, map updates or
replays wait for edge 0, ``req_ready`` is 0 on every other edge at least. A request
never waits inside the block before it is accepted, so ``req_ready`` may be 1 or 0
in the cycle after any handshake. A core reset discards accepted requests, as
listed under Resets.

Every timing and ordering rule of this document that names the edge that accepts a
load means this edge. A load that hits, and whose die has a queue credit, is sampled
at its partition's ``rd_`` pins within 6 core cycles of the edge that takes it and is
written into its die queue on the next edge, within 7.

Command port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
     - at the pin
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered
     - through 2 levels (ECO 1)
   * - ``cmd_ready``
     - out
     - 1
     - the command is taken on this edge. 0 in the cycle after each command taken, and while a map update waits in the router
     - from a flop
   * - ``cmd_data``
     - in
     - 96
     - the command, fields below
     - through 1 level

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 95:92
     - ``opcode``
     - 1 program, 2 erase, 3 map update; every other value is illegal
   * - 91:76
     - ``tag``
     - returned in the completion of a program or erase
   * - 75:44
     - ``pa``
     - program: the page. Erase: the block (``pa[7:0]``, the page, is ignored). Map update: the new PA
   * - 43:10
     - ``lpn``
     - map update only: the logical page to remap
   * - 9:0
     - reserved
     - ignored

Commands are taken in order. A map update enters the lookup pipeline and is
written through to the DRAM map table. A program or erase goes to a slot of its
die. An illegal opcode is accepted and dropped, and sets ``STATUS.CMD_ERROR``.

``cmd_ready`` is 0 in the cycle after each edge that takes a command. After a map
update is taken it stays 0 until the update is accepted, which is the edge that
writes it into the lookup pipeline, behind every earlier command. So the edge that
accepts a map update is the last edge before ``cmd_ready`` is 1 again, while
``ENABLE`` is 1. An update accepted while ``ENABLE`` is 0 is written through as
usual, and no edge of the port shows its acceptance. For example,
an update taken at edge n behind an erase that waits 200 cycles for a slot is
accepted some edge after n + 200, and ``cmd_ready`` is 0 from edge n on until the
edge after it. An update also waits while every write-tracking entry is taken, and
loads go on meanwhile. The ordering rules that name the edge that accepts an update
mean this edge. A core reset discards an update that was taken and not yet accepted,
and ``cmd_ready`` rising after the reset marks no acceptance (see Resets).

An erase is held in the command router until every earlier map update has taken
effect in the map cache and no earlier load that is translated to the erased die,
or not translated yet (waiting for its map entry in an MSHR, or parked for one), is
still in the top (pipeline, park buffer or miss unit). The hold counts every load
accepted before the erase, and may count loads accepted while the erase waits in
the router, until it has reached the head of the queue and no load counted for an
earlier erase is left. It counts no load accepted after that, so a steady stream of
loads of its die does not hold it. In the partition the erase is not granted
before every read of its die that was queued ahead of it has finished its
data-out. A load therefore never reads a block that an erase behind it removes.

Program-data port
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
     - at the pin
   * - ``pd_valid``
     - in
     - 1
     - a 64-bit beat of program data is offered
     - through 1 level
   * - ``pd_ready``
     - out
     - 1
     - the beat is accepted
     - from a flop
   * - ``pd_data``
     - in
     - 64
     - four data-in beats, the first in bits 15:0; the first word of a page first
     - through 1 level
   * - ``pd_last``
     - in
     - 1
     - last beat of a page
     - through 1 level

Program data arrives in the order of the program commands, a whole page
(``XFER_WORDS`` beats) for each. The beat with ``pd_last`` ends the page. The
router steers each page to the channel of its program. A page whose length does
not equal ``XFER_WORDS`` is an error of the sender, and the block is not required
to recover from it. Data for a program may arrive before or after its command is
accepted. The router takes up to 6 beats ahead of their program command, and then
holds ``pd_ready`` low until that command has left the command router for its slot.

Decoder port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
     - at the pin
   * - ``dec_valid``
     - out
     - 1
     - a codeword word is offered
     - from a flop
   * - ``dec_ready``
     - in
     - 1
     - the decoder takes it
     - through 2 levels
   * - ``dec_data``
     - out
     - 64
     - raw data, four flash beats, the first beat in bits 15:0
     - from a flop
   * - ``dec_tag``
     - out
     - 16
     - the request's tag
     - from a flop
   * - ``dec_last``
     - out
     - 1
     - last word of this codeword
     - from a flop
   * - ``dec_status``
     - out
     - 2
     - 0 good, 1 truncated by a receive reset, 2 aborted by a core-side or transmit reset, 3 unused
     - from a flop

A read delivers exactly ``XFER_WORDS`` words with status 0, the last with
``dec_last``. The words of one codeword are in order. Words of different
codewords (of any channel) may interleave, so the decoder sorts them by
``dec_tag``. A read that is cut short ends with one word that carries
``dec_last`` and status 1 or 2 (data unspecified). Its earlier words, if any, were
good. The decoder may hold ``dec_ready`` low for any time; no word is lost or
reordered. ``dec_valid`` never waits for ``dec_ready``, so a decoder may wait for
``dec_valid`` before it raises ``dec_ready``.

AXI4 master
~~~~~~~~~~~

128-bit data, 40-bit address, 4-bit ID. Only the signals below exist; the slave
must treat the missing ones as their AXI4 defaults.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
     - values driven
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[39:0]``, ``axi_arid[3:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - ARLEN 0, ARSIZE 4 (16 bytes), ARBURST INCR, ARID the MSHR number
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[127:0]``, ``axi_rid[3:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - RREADY is 1 whenever the block is out of reset
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[39:0]``, ``axi_awid[3:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - AWLEN 0, AWSIZE 2 (4 bytes), AWBURST INCR, AWID the write-tracking entry
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``
     - the 32-bit PA in its byte lane, 4-byte strobe, WLAST 1
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - BREADY is 1 whenever the block is out of reset

.. list-table::
   :header-rows: 1

   * - ports
     - at the pin
   * - ``axi_arvalid``, ``axi_araddr[39:4]``, ``axi_arid``, ``axi_rready``, ``axi_awvalid``, ``axi_awaddr[39:2]``, ``axi_awid[2:0]``, ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``, ``axi_bready``
     - from a flop
   * - ``axi_awid[3]``, ``axi_araddr[3:0]``, ``axi_awaddr[1:0]``
     - constant 0, from a flop that keeps its reset value: write IDs use 3 bits, and each address is aligned to its size
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_wlast``
     - constant, as the table above gives them
   * - ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid[2:0]``, ``axi_bresp``
     - through 1 level
   * - ``axi_rlast``, ``axi_bid[3]``
     - unread: every read is a single beat, and write IDs use 3 bits

The map table is a flat array of 32-bit little-endian entries at ``MAP_BASE``
(16-byte aligned), entry ``LPN`` at ``MAP_BASE + 4 * LPN``. A fill reads the 16-byte
beat at ``MAP_BASE + 16 * LPN[33:2]``, which holds entries ``LPN[1:0]`` = 0 to 3, so
both banks' lines of a set. Only the line of the bank that missed is filled; the
other half of the beat is dropped. A sequential scan of LPNs therefore costs one
AXI read for every two LPNs. A map update writes its entry with one single-beat
write. An RRESP or BRESP other than OKAY sets ``STATUS.AXI_ERROR``; a fill with a
bad RRESP still fills with the data given.

No read of a 16-byte beat is issued while a write to that beat is unanswered.
A write, however, may be issued while a read of its beat is outstanding (its
address already taken), and that read may return the entry before or after the
write. The block does not depend on it: an update of the line being fetched is
recorded in the line's MSHR and merged over the returned data, and an entry of
the other bank's line is dropped. Two writes of one entry are never outstanding
together, since a write waits until the earlier write of its entry is answered.
Writes are issued in the order of their updates. Reads and writes with
different IDs may be answered in any order.

A line has one read outstanding while at most ``WAITERS`` loads wait for it. A
further load that misses on the same line while every waiter place is taken
allocates a second MSHR, which reads the same beat again. Both record every
update of the line and fill it with the same merged entries. The block never
issues more than ``MSHRS`` reads or ``WRITES`` writes at once. AW
and W of one write may be offered in either order. Read data with an RID
that has no outstanding read is a protocol error of the slave. The slave is
reset with ``core_rst_n``, so no response to a transaction from before a core
reset arrives after it.

APB
~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, on
``pclk`` (APB3). ``apb_irq`` is a level output on ``pclk``. Every access takes
several ``pclk`` cycles, since the registers live in the core domain behind a
request/acknowledge bridge. The bridge waits for the core side's acknowledge,
so an access returns its register's value at any ratio of ``pclk`` to
``core_clk``, also with ``pclk`` the faster clock. An access to an address not listed, or any access
while the core domain is in reset, completes with ``apb_pslverr`` = 1 (reads
return 0, writes have no effect).

The APB inputs are registered at the pins on the ungated ``pclk`` and decoded one
``pclk`` cycle later. ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and
``apb_irq`` come from flops, and ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr`` and ``apb_pwdata`` reach them through 1 level.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the request, command and program-data ports may take transfers. Bit 1 ``CPL_IRQ_EN``
   * - 0x004
     - ``STATUS``
     - RW1C / RO
     - ``CORE_RESET`` 1 after any reset. A core reset clears ``CMD_ERROR`` and ``AXI_ERROR``, and ``presetn`` keeps them (0x101 once the sweep after power-up is done)
     - bit 0 ``CORE_RESET`` (sticky, W1C, in the ``pclk`` domain), bit 1 ``CMD_ERROR`` (W1C), bit 2 ``AXI_ERROR`` (W1C), bit 8 ``SWEEP_DONE`` (RO), bit 9 ``CPL_NONEMPTY`` (RO)
   * - 0x008
     - ``MAP_BASE_LO``
     - RW
     - 0
     - ``MAP_BASE[31:4]`` in bits 31:4; bits 3:0 read 0
   * - 0x00C
     - ``MAP_BASE_HI``
     - RW
     - 0
     - ``MAP_BASE[39:32]`` in bits 7:0
   * - 0x010
     - ``T_READ``
     - RW
     - 0x0100
     - array-read busy time in units of 64 core cycles, bits 15:0
   * - 0x014
     - ``T_PROG``
     - RW
     - 0x1000
     - program busy time, same unit
   * - 0x018
     - ``T_ERASE``
     - RW
     - 0x8000
     - erase busy time, same unit
   * - 0x01C
     - ``T_SUSPEND``
     - RW
     - 0x0010
     - suspend and resume busy time, same unit
   * - 0x020
     - ``XFER_WORDS``
     - RW
     - 512
     - 64-bit words in a page, a codeword and a program's data, bits 9:0, 4 to 512. Change only while idle
   * - 0x024
     - ``PROG_EVERY``
     - RW
     - 8
     - the ``PROG_EVERY`` count of each channel's arbiter (specification, section Arbiter), bits 3:0, 2 to 15. A write of 0 or 1 is taken as 2 and reads back as 2
   * - 0x028
     - ``SUSPEND_MAX``
     - RW
     - 2
     - most suspends of one program or erase, bits 1:0
   * - 0x030
     - ``CPL_POP``
     - RO, read pops
     - 0
     - bit 31 valid, bits 25:24 status (0 pass, 1 fail, 2 aborted), bit 20 kind (0 program, 1 erase), bits 17:16 channel, bits 15:0 tag. Reads 0 when the queue is empty
   * - 0x034
     - ``CPL_COUNT``
     - RO
     - 0
     - entries in the completion queue, bits 5:0

``apb_irq`` = ``STATUS.CORE_RESET`` or ``CMD_ERROR`` or ``AXI_ERROR`` or
(``CPL_NONEMPTY`` and ``CTRL.CPL_IRQ_EN``). ``CORE_RESET`` is set when ``core_rst_n``
is asserted and also by ``presetn``, so software always sees that the core has been
reset. A write to ``T_*``, ``XFER_WORDS``, ``PROG_EVERY`` or ``SUSPEND_MAX`` reaches
the partitions within 8 core cycles of the APB write's completion. A write to
``CPL_POP`` or ``CPL_COUNT`` completes with ``apb_pslverr`` = 0 and has no effect.

Register accesses meet core traffic on these registers, with these outcomes:

- A write that clears ``CMD_ERROR`` or ``AXI_ERROR`` on the edge where the same
  flag is set again leaves it set. ``CORE_RESET`` stays set when a core reset or
  ``presetn`` arrives while it is being cleared.
- A ``CPL_POP`` read returns the head and removes it on one core edge. A
  completion that arrives on that edge joins the queue behind it, so none is
  lost or read twice. A pop of an empty queue reads 0 and changes nothing.
- ``MAP_BASE`` is written after a core reset and before the write that sets
  ``ENABLE``, and at no other time. The block forms each map-table address in
  two steps, the low part when a read is picked or a write allocated and the
  high part when its address is registered for the AXI4 port, so a change while
  a read or write waits can send it to an address made of both bases. Between
  the writes of ``MAP_BASE_LO`` and ``MAP_BASE_HI`` the base is neither the old
  one nor the new one. The map cache also keeps the lines that it read through
  the old base, so moving the map table takes a core reset.
- A new ``T_READ``, ``T_PROG``, ``T_ERASE`` or ``T_SUSPEND`` applies to operations
  whose issue event comes after it reaches the partition. A die that is already
  busy keeps the time that it started with.
- A write to ``CTRL`` takes effect in the core domain before the APB access
  completes. ``ENABLE`` gates only ``req_ready``, ``cmd_ready`` and
  ``pd_ready``, which follow it one ``core_clk`` edge later. A port can
  therefore take one more transfer on the first edge after a write that clears
  ``ENABLE`` reaches the core domain, and none after it. That edge comes before
  the access completes unless ``pclk`` runs more than three times as fast as
  ``core_clk``, since the acknowledge returns through two synchronizer flops and
  the ``apb_pready`` register.
- Nothing behind the ports looks at ``ENABLE``, so every transfer already taken
  completes as usual. A request is accepted on the edge that takes it, so none
  waits at the port and each one taken delivers its codeword. A program whose page
  has begun but not ended waits for the rest of its data until ``ENABLE`` is set
  again, and once granted it holds its channel's bus in the meantime, so
  software clears ``ENABLE`` only between pages.

Flash channel ports (per channel, n = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fl<n>_txclk``
     - in
     - 1
     - transmit clock from the PHY PLL
   * - ``fl<n>_txrst_n``
     - in
     - 1
     - transmit-domain reset
   * - ``fl<n>_tx_dq``
     - out
     - 16
     - command, address and data-in beats, launched on ``txclk``
   * - ``fl<n>_tx_ctrl``
     - out
     - 4
     - bit 0 ``ce_n``, bit 1 ``cle``, bit 2 ``ale``, bit 3 ``re_req``
   * - ``fl<n>_txclk_fwd``
     - out
     - 1
     - forwarded clock; the outputs change within 100 ps of its rising edge at the pins
   * - ``fl<n>_rclk``
     - in
     - 1
     - read strobe from the PHY DLL, free-running
   * - ``fl<n>_rxrst_n``
     - in
     - 1
     - receive-domain reset
   * - ``fl<n>_rx_dq``
     - in
     - 16
     - data-out beats, stable 200 ps either side of the ``rclk`` rising edge at the pins
   * - ``fl<n>_rx_dv``
     - in
     - 1
     - the beat on ``rx_dq`` is valid, same timing

One bus cycle is one ``txclk`` cycle, decoded from ``tx_ctrl``:

.. list-table::
   :header-rows: 1

   * - ``ce_n``
     - ``cle``
     - ``ale``
     - ``re_req``
     - cycle
   * - 1
     - x
     - x
     - 0
     - idle; the bus is free
   * - 0
     - 1
     - 0
     - 0
     - command byte on ``tx_dq[7:0]``
   * - 0
     - 0
     - 1
     - 0
     - address byte on ``tx_dq[7:0]``
   * - 0
     - 1
     - 1
     - 0
     - data-in beat on ``tx_dq[15:0]``
   * - 0
     - 0
     - 0
     - 1
     - data-out request: the PHY toggles RE and one beat returns on ``rx_dq``
   * - 0
     - 0
     - 0
     - 0
     - held; the bus stays with the selected die and nothing moves

Every other code is never driven. ``tx_dq`` is 0 in cycles that carry nothing.
Every data-out request returns exactly one beat with ``rx_dv`` = 1, in request
order, after the PHY's latency (at most 32 ``rclk`` cycles, not fixed). ``rx_dv``
is 0 in every other ``rclk`` cycle.

Each operation is one bus sequence, starting with a volume select so that the die
in ``PA[29:27]`` listens. Row address cycles carry the in-die address
``PA[26:0]`` low byte first, the upper five bits of the fourth cycle 0. Column
cycles are 0.

.. list-table::
   :header-rows: 1

   * - operation
     - bus sequence
     - after it
   * - volume select
     - cmd E1h, addr ``die``
     - (starts every sequence below)
   * - array read
     - cmd 00h, 2 column, 4 row, cmd 30h
     - die busy ``T_READ``
   * - data-out
     - cmd 05h, 2 column, cmd E0h, then ``4 * XFER_WORDS`` data-out requests
     - the page register is read
   * - program
     - cmd 80h, 2 column, 4 row, ``4 * XFER_WORDS`` data-in beats, cmd 10h
     - die busy ``T_PROG``
   * - erase
     - cmd 60h, 4 row, cmd D0h
     - die busy ``T_ERASE``
   * - status read
     - cmd 70h, then 4 data-out requests
     - beat 0 bits 7:0 hold the status byte
   * - suspend
     - cmd B0h
     - die busy ``T_SUSPEND``, then suspended
   * - resume
     - cmd B1h
     - die busy ``T_SUSPEND``, then the program or erase goes on

The channel's bus carries one operation's sequence at a time, in the order in
which the operations were granted, and two sequences never interleave. Held
cycles keep the bus with the die that the sequence selected. Several dies can be
busy with array operations at once, since only command, address and data cycles
need the bus.

Status byte: bit 6 ready (no array operation and no suspend or resume running),
bit 2 suspended (a program or erase is suspended), bit 0 fail (the last program or
erase failed). After a core or transmit reset the block does not know what a die
was doing, so it polls every die. A die that reads ready with the suspended bit set
gets a resume and is polled again until it reads ready and not suspended; the
result of the operation that was resumed is discarded. A busy die takes only a status
read, and a suspend while it runs a program or erase. The flash ignores a suspend that
arrives after the program or erase has finished, and the resume that follows it. A die
that is suspended takes array reads and data-outs,
a status read and resume. Data-in and data-out beats may pause (held cycles),
so the sequencer can wait for program data or for codeword FIFO space without
breaking the operation. A die's busy times are those in the ``T_*`` registers
converted to time at 1.1 GHz; the flash must not be slower than that.

Scan and test ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
     - at the pin
   * - ``scan_en``
     - in
     - 1
     - 1 in shift
     - through 0 levels
   * - ``test_mode``
     - in
     - 1
     - 1 in test; opens every clock gate and holds the synchronized resets to the raw resets
     - mode input, constant in each mode
   * - ``scan_in``
     - in
     - 19
     - chain inputs
     - through 0 levels
   * - ``scan_out``
     - out
     - 19
     - chain outputs
     - tied until the chains are stitched

Chains 0 to 15 run through the partitions: chain ``4n + k`` is chain ``k`` of
``u_chan<n>``. Chains 16 and 17 are the top's ``core_clk`` chains, chain 18 the
``pclk`` chain. In functional mode ``scan_en`` and ``test_mode`` are 0; the RTL
ties ``scan_out`` low and scan is stitched after placement.

Partition ports (``ftl_channel``)
---------------------------------

The flash, clock and reset pins are the channel's top ports without the
``fl<n>_`` prefix: ``txclk``, ``txrst_n``, ``tx_dq[15:0]``, ``tx_ctrl[3:0]``,
``txclk_fwd``, ``rclk``, ``rxrst_n``, ``rx_dq[15:0]``, ``rx_dv``. ``core_clk`` and the raw
``core_rst_n`` come from the top ports. Every core-side pin is registered on both
sides of the boundary. They are valid-only streams with credits coming back, so no
ready crosses the boundary combinationally.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
     - at the pin
   * - ``rd_valid``
     - in
     - 1
     - a translated read for a die queue
     - through 2 levels
   * - ``rd_die``
     - in
     - 3
     - die
     - through 2 levels
   * - ``rd_addr``
     - in
     - 27
     - in-die address ``PA[26:0]``
     - through 1 level
   * - ``rd_tag``
     - in
     - 16
     - request tag
     - through 1 level
   * - ``pe_valid``
     - in
     - 1
     - a program or erase for a slot
     - through 2 levels
   * - ``pe_erase``
     - in
     - 1
     - 1 erase, 0 program
     - through 1 level
   * - ``pe_die``
     - in
     - 3
     - die
     - through 2 levels
   * - ``pe_addr``
     - in
     - 27
     - in-die address
     - through 1 level
   * - ``pe_tag``
     - in
     - 16
     - command tag
     - through 1 level
   * - ``pd_valid``
     - in
     - 1
     - a program-data word
     - through 1 level
   * - ``pd_data``
     - in
     - 64
     - data
     - through 1 level
   * - ``pd_last``
     - in
     - 1
     - last word of the page
     - through 1 level
   * - ``cw_valid``
     - out
     - 1
     - a codeword word
     - from a flop
   * - ``cw_data``
     - out
     - 64
     - data
     - from a flop
   * - ``cw_tag``
     - out
     - 16
     - tag
     - from a flop
   * - ``cw_last``
     - out
     - 1
     - last word of the codeword
     - from a flop
   * - ``cw_status``
     - out
     - 2
     - as ``dec_status``
     - from a flop
   * - ``cw_credit``
     - in
     - 1
     - the top freed one word of its codeword buffer for this channel
     - through 1 level
   * - ``cpl_valid``
     - out
     - 1
     - a program or erase completion
     - from a flop
   * - ``cpl_tag``
     - out
     - 16
     - tag
     - from a flop
   * - ``cpl_erase``
     - out
     - 1
     - kind
     - from a flop
   * - ``cpl_status``
     - out
     - 2
     - 0 pass, 1 fail, 2 aborted
     - from a flop
   * - ``cpl_credit``
     - in
     - 1
     - the top moved one completion of this channel into the completion queue
     - through 1 level
   * - ``crd_rd_valid``
     - out
     - 1
     - a read-queue entry of ``crd_rd_die`` was freed
     - from a flop
   * - ``crd_rd_die``
     - out
     - 3
     - die
     - from a flop
   * - ``crd_pe_valid``
     - out
     - 1
     - a program/erase slot of ``crd_pe_die`` was freed
     - from a flop
   * - ``crd_pe_die``
     - out
     - 3
     - die
     - from a flop
   * - ``crd_pd_valid``
     - out
     - 1
     - one program-data FIFO word was freed
     - from a flop
   * - ``cfg_t_read``, ``cfg_t_prog``, ``cfg_t_erase``, ``cfg_t_suspend``
     - in
     - 16 each
     - busy times
     - through 1 level
   * - ``cfg_xfer_words``
     - in
     - 10
     - words a page
     - through 1 level
   * - ``cfg_prog_every``
     - in
     - 4
     - program-work grant interval
     - through 1 level
   * - ``cfg_suspend_max``
     - in
     - 2
     - most suspends
     - through 1 level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
     - ``scan_en`` open until the chains are stitched, ``test_mode`` a mode input
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chains 0 and 1 ``core_clk``, chain 2 ``txclk``, chain 3 ``rclk``
     - open until the chains are stitched

Credits. After a core reset the top holds ``RQ_DEPTH`` read credits and ``SLOTS``
slot credits for each die, and ``PD_DEPTH`` program-data credits for each channel.
The partition holds ``CW_CREDITS`` = 8 codeword credits and 4 completion credits;
the completion credits cover a four-entry buffer of the partition's own at the
top, in front of the 32-entry completion queue, which any one channel can fill.
A sender spends a credit for each word it sends and never sends without one. A
``txclk`` or ``rclk`` reset does not touch credits at the boundary. The partition
keeps its own accounting straight through them: slots freed by aborts return their
credits, and program data that the partition flushes returns its credits.

Outputs between transfers. Each output payload travels with one valid:
``cw_data``, ``cw_tag``, ``cw_last`` and ``cw_status`` with ``cw_valid``;
``cpl_tag``, ``cpl_erase`` and ``cpl_status`` with ``cpl_valid``; ``crd_rd_die``
with ``crd_rd_valid``; ``crd_pe_die`` with ``crd_pe_valid``. A payload changes
only on an edge after which its valid is 1, so in every other cycle it holds the
last transfer. From the first ``core_clk`` rising edge after ``core_rst_n`` falls
until the reset ends, every one of these outputs and ``crd_pd_valid`` is 0, also
when the partition was idle with its clocks gated.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Everything but the ``pclk`` domain and ``STATUS.CORE_RESET`` is reset: the map cache sweeps all 256 sets of both banks to invalid after release (``SWEEP_DONE`` is 0 meanwhile), every MSHR, park entry, queue, slot, FIFO and credit is cleared, nothing already taken completes, and the register file returns to its reset values, ``ENABLE`` 0 among them. The transmit and receive domains of every channel are reset too. AXI valids are 0 during reset, and the AXI4 slave is reset with it. An APB access that waits for the core domain completes with ``apb_pslverr`` = 1. After release every die is unknown and is polled with status reads until ready before it gets any other operation.
   * - ``fl<n>_txrst_n``
     - The transmit domain of channel n is reset, and with it both sides of its operation, event and program-data FIFOs. Every operation of the channel that was granted and not finished completes as aborted: a program or erase with completion status 2, a read with one ``dec_`` word of status 2. Every program of the channel whose data had begun to arrive is aborted (status 2), and the partition drops the rest of that page up to ``pd_last``. Reads still in queues and slots not yet granted stay, and run after every die of the channel has been polled ready. Other channels and the map cache go on.
   * - ``fl<n>_rxrst_n``
     - The receive domain of channel n is reset, and with it both sides of its codeword FIFO. Each data-out and status read of the channel that was granted and not wholly received ends: a read with one ``dec_`` word of status 1 (after any good words already delivered), a status read by polling again. The sequencer stops its current data-out, and new data-outs wait until the receive side is out of reset. Nothing else of the channel is lost.
   * - ``presetn``
     - The ``pclk`` domain and the ``pclk`` side of the APB bridge are reset and ``STATUS.CORE_RESET`` is set. Nothing in the core domain is reset: the registers and the completion queue keep their values, and the core domain makes no access but those of APB transfers. An APB access in flight gets no response, and is made in the core domain all the same, once: a write changes its register, and a ``CPL_POP`` read removes its entry, which is then lost. The first access after the reset waits (``apb_pready`` 0) until that access has been made.

While a port's logic is in reset, or the logic on the other side of a crossing it
feeds is, it takes nothing: ``req_ready``, ``cmd_ready`` and ``pd_ready`` are 0
from the first ``core_clk`` rising edge after ``core_rst_n`` falls until ``ENABLE``
is set after the reset, and ``apb_pready`` is held 0 while the bridge is in reset.
Nor does it offer anything: ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and
``dec_valid`` are 0 from that same first edge, and so are ``axi_rready`` and
``axi_bready``, until the logic behind them is out of reset. These port registers
take the synchronized core reset itself, which asserts
at once, while the units behind them take it through reset registers of their own
that assert on that same first edge. A transfer can therefore be taken only on the
first edge, from readies and valids set before the fall, and there it is accepted before its
unit is in reset, which then discards it like every other accepted transfer: a
load never completes, a program or erase never runs, and a map update that has
not been written through may leave either PA in the DRAM map table. A map update
that was taken at the command port but not yet accepted is discarded too, and
``cmd_ready`` rising after the reset marks no acceptance. Every transfer from the
second edge on waits for ``ENABLE``. An access in the first cycle after a reset
ends is taken or refused by these rules, never half taken. Reset assertion is
asynchronous, so a fall of ``core_rst_n`` within the setup and hold window of an
edge can be seen by some of these registers on that edge and by others on the
next, and the rule holds only for a fall outside that window.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two loads of one LPN
     - both translate to the same PA (if no update comes between); their reads are queued in the order their translations finish
   * - a load and a later map update of its LPN
     - a load accepted before the edge that takes the update's command gets the old PA if it hits and does not park, and may get either PA, or that of a still later update, if it misses or parks (see loads that miss or park). A load accepted on that edge, or after it and before the edge at which ``cmd_ready`` is 1 again, may get either PA (the order is free). A load accepted later gets the new PA, as the next row gives
   * - a map update and a later load of its LPN
     - a load accepted on or after the first edge at which ``cmd_ready`` is 1 again after the update's command gets the new PA, whether it hits, misses or waits on a fill, unless it misses or parks and a later update of its LPN comes before its last lookup (see loads that miss or park)
   * - two map updates of one LPN
     - the later one wins, in the cache and in DRAM
   * - loads that miss or park, and later map updates of their LPN
     - a load that misses, or parks (for lack of a credit, or behind a parked load of its die), is looked up again each time it replays: from the park buffer, or from its MSHR once the line is filled, and again after each further fetch if the line was evicted before the replay. Its read is queued once, with the PA of its LPN at its last lookup: the PA that the rows above give it, or that of any later update of its LPN whose command is taken before the first word of the load's codeword leaves on the decoder port
   * - a map update during a fill of its line
     - the fill merges the update over the DRAM data; the cache ends with the update
   * - a fill and a lookup or update of the same set
     - the pipeline orders them; each sees the other's write if it is later
   * - a load and a fill of its line
     - a fill that enters the pipeline before the load's accepting edge goes first, and the load hits the written line (through the bypass or the SRAM) with the filled PA, any update merged into the fill included. A fill that enters later finds the load in the pipeline or among the MSHR's waiters, and it gets the same PA. A load that then parks may get a later PA (see loads that miss or park)
   * - loads to one die
     - reads of one die leave its queue in queue order. A miss lets later hits to the same die pass it, so reads are queued in the order their translations finish, and a load parked for lack of credit lets no later load of that die pass it
   * - reads of different dies of one channel
     - oldest first, by arrival at the partition's ``rd_`` pins: an array read or a suspend has the age of its die's queue head, a data-out that of the read it returns. Free only where the specification (section Arbiter) leaves it free: a request in its first two cycles after its die's front changes (a queue head loaded, or the die idle or suspended again after a data-out), and two reads that have both seen two wraps of the channel's read stamps. A wrap is the edge that takes the read stamped 1023, and every read then in the partition has seen it, the one taken on that edge included, so each of two such reads has waited while at least 1024 later reads arrived. A read that waits that long still goes ahead of every younger read that has seen fewer wraps
   * - reads of different channels
     - free; each channel has its own arbiter and bus
   * - program work of different dies of one channel
     - oldest first, by arrival at the partition's ``pe_`` pins, which is command order within a channel. A resume and a status read of a program or erase have the age of that program or erase. There are no free cycles after a die's front changes, since the program-work age matrix ranks a die by its new front from the first cycle in which its new work can be requested. Free only between two commands that have both seen two wraps of the channel's command stamps (the edge that takes the command stamped 255, counted as for reads), so each has waited while at least 256 later commands arrived. A command that waits that long still goes ahead of every younger one that has seen fewer wraps
   * - programs of one channel
     - data-in in program-command order; program and erase slots of one die are granted in arrival order
   * - erase and earlier loads of its die
     - the erase waits for them, as above
   * - program work against reads
     - reads first, until program work is due: once ``PROG_EVERY`` - 1 grants that are not program work (reads, suspends, data-outs, polls, aborts) have gone by while program work waited, program work wins every decision in which some is ready, and the die of the oldest waiting program work gets no further array read or suspend. When none is ready, the oldest read is granted and the count holds. Only a grant of that oldest waiting work restarts the count (or a time with none waiting). Program work waits from its turn on, also while its die reads, and a suspended program or erase from the end of its suspend. A core reset clears the count; a transmit or receive reset alone leaves it. A program or erase may be suspended for reads up to ``SUSPEND_MAX`` times
   * - a read and program work of one die
     - the read first, as a suspend when the die runs a program or erase, unless program work is due and this die's work is the oldest waiting; an erase waits for the reads queued ahead of it. A suspended die takes its reads before its resume, unless program work is due, once the count has run out
   * - polls after a reset
     - before any read or program work of the channel, lowest die first, with the resumes of dies found suspended and the aborted words of reads in flight
   * - a status read cut by a receive reset
     - repeated. The repeat of a status read of a program or erase is program work with the age of that program or erase; the repeat of a poll is urgent, as its die is unknown again
   * - operations on one channel's bus
     - one at a time, in grant order
   * - completions
     - free across dies and channels; within one die in slot order
   * - codeword words
     - in order within a codeword; free across codewords
   * - loads that miss on one line
     - up to ``WAITERS`` of them share one map-table read; a further one reads the beat again (see AXI4 master). Their reads are queued as under loads to one die
   * - a map-table write and a read of its beat
     - the read waits while the write is unanswered; a write may be issued while a read of its beat is outstanding, and the entry that read returns is not used (see AXI4 master)
   * - register accesses and core traffic
     - as listed under APB
   * - a reset and transfers in flight
     - as listed under Resets
