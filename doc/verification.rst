Verification
============

Flash channel model
-------------------

``tb_flash_channel`` stands for the PHY and the eight dies of one flash channel, and
checks the block's bus sequences against the interface document (section Flash channel
ports). The bench places one per channel. It samples ``tx_dq`` and ``tx_ctrl`` on the
falling edge of ``txclk_fwd``, in the middle of the cycle that the block launched on the
rising edge. We chose the falling edge because a rising-edge sample races the launch
flops in a zero-delay simulation and would miss the last cycle before the block gates
the forwarded clock. Each data-out request returns one beat on ``rx_dq`` with
``rx_dv`` = 1, ``phy_latency`` ``rclk`` cycles later and in request order. Returned
beats change on the falling edge of ``rclk``, so they are centred on the rising edge
at which the block captures them. The model starts decoding at the first idle cycle
(``ce_n`` = 1), so the bus before the block's transmit reset takes hold is ignored.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``txclk_fwd``, ``tx_dq[15:0]``, ``tx_ctrl[3:0]``
     - in
     - the block's transmit pins
   * - ``rclk``
     - in
     - the free-running read strobe, driven by the bench
   * - ``rx_dq[15:0]``, ``rx_dv``
     - out
     - returned beats
   * - ``channel[1:0]``
     - in
     - channel number, used in the page pattern
   * - ``busy_read_ns``, ``busy_prog_ns``, ``busy_erase_ns``, ``busy_suspend_ns``
     - in, 32 bits each
     - the flash's busy times in ns, counted from the confirm command. The bench sets them a little below the block's ``T_*`` registers
   * - ``xfer_words[9:0]``
     - in
     - 64-bit words in a page, as ``XFER_WORDS``
   * - ``phy_latency[5:0]``
     - in
     - ``rclk`` cycles from a data-out request to its beat, 4 to 32
   * - ``fail_next_program``
     - in
     - a rising edge (or a 1 at the confirm) makes the next program fail
   * - ``errors``
     - out, int
     - protocol faults found; each also calls ``$error``
   * - ``beats_returned``, ``array_reads``, ``programs_done``, ``erases_done``
     - out, int
     - beats driven with ``rx_dv`` (status beats included), array reads confirmed, programs and erases finished

A few variables are set or read by hierarchical reference:

.. list-table:: Variables
   :header-rows: 1

   * - name
     - default
     - meaning
   * - ``cut_allowed``
     - 0
     - while 1, an idle cycle or a volume select inside a sequence ends it quietly. A transmit or receive reset of the block cuts the sequence on the bus, so the bench sets it around those resets
   * - ``message_limit``
     - 50
     - faults printed before the rest are only counted
   * - ``sequences_cut``, ``status_reads``, ``late_suspends``
     - 0
     - counters

The dies keep their contents in the model. A page never programmed returns
``page_word(channel, die, row, word)`` from the package ``tb_flash_pkg``, which the
bench uses for its expected codewords. A programmed page returns the programmed
words, the first data-in beat of a word in its bits 15:0. An erase makes every page
of the block (``row[26:8]``) return all ones. A failing program leaves its page as it
was. ``program_word(seed, word)`` in the same package is the pattern the bench drives
as program data. Both functions pass a key through the splitmix64 finalizer, which is
a bijection, so different channels, dies, rows and words never share a word.

The status byte has bit 6 ready (no array operation and no suspend or resume running)
and bit 0 fail (the last program or erase failed). It is sampled at the first of the
four status requests and sent in bits 7:0 of beat 0; beats 1 to 3 are 0.

These are counted as faults: a ``tx_ctrl`` code the interface does not list, a
nonzero ``tx_dq`` in an idle, held or data-out request cycle, an unknown command byte,
an operation without a volume select, a volume select of a die above 7, a wrong number
of address, data-in or data-out cycles, a nonzero column cycle or upper row bits, an
idle cycle or a volume select inside a sequence (unless ``cut_allowed``), data-in
outside a program, a data-out request without a pending data-out or status read (so
one beyond ``4 * XFER_WORDS`` as well), a data-out of a die that holds no page read,
any command but a status read to a busy die, a program or erase to a suspended die, a
suspend to a die that is not busy with a program or erase, and a resume to a die that
is not suspended. An array read and a data-out of a suspended die are legal, also in
the block that a suspended erase removes; the read returns the contents before the
erase. A suspend of a program or erase that has already finished in the flash, but
has not been polled since, is taken and counted in ``late_suspends``. The block's
timers run longer than the flash, so it can still count the die busy at that time.

Verilator ends the run at the first ``$error`` unless the run is given
``+verilator+error+limit+N``. The bench can pass a large limit and check ``errors``
at the end instead.

AXI4 memory model
-----------------

``tb_axi_dram`` is the AXI4 slave behind the map table. Its AXI ports carry the names
of the top's (``axi_arvalid`` and so on), with ``clk`` and ``rst_n`` beside them, and
it is reset with the core reset. It answers reads after a random latency, in any
order across IDs, and answers writes the same way. Memory is a sparse array of 32-bit
words that keeps its contents through a reset. A read of a word that was never
written returns ``{8'hBA, word_address[23:0]}``, where the word address is the byte
address divided by 4, and counts in ``unwritten_reads``.

.. list-table:: Parameters and knobs
   :header-rows: 1

   * - name
     - kind
     - default
     - meaning
   * - ``SEED``
     - parameter
     - 1
     - seed of the latency and ready generator; ``+axi_seed=N`` overrides it at run time
   * - ``READ_LATENCY_MIN``, ``READ_LATENCY_MAX``
     - parameter
     - 4, 40
     - core cycles from AR to the earliest R
   * - ``WRITE_LATENCY_MIN``, ``WRITE_LATENCY_MAX``
     - parameter
     - 4, 40
     - core cycles from the later of AW and W to the earliest B
   * - ``READY_STALL_PERCENT``
     - parameter
     - 10
     - chance that ``arready``, ``awready`` or ``wready`` is low in a cycle
   * - ``MAX_READS``, ``MAX_WRITES``
     - parameter
     - 16, 8
     - outstanding limits that the checker holds the block to
   * - ``read_before_write``
     - input
     - (bench)
     - 0: a read is not answered before every write whose AW or W was offered when the read was accepted has both halves accepted. 1: reads are answered regardless
   * - ``stall_aw[31:0]``
     - input
     - (bench)
     - ``awready`` stays low for this many cycles of each AW offer
   * - ``slverr_reads``, ``slverr_writes``
     - variable
     - 0
     - the next N read or write responses carry SLVERR
   * - ``message_limit``
     - variable
     - 50
     - faults printed before the rest are only counted

The outputs ``errors``, ``reads_issued``, ``writes_issued`` and ``unwritten_reads``
are counters, and ``read_wait_cycles`` counts the cycles in which a due read waited
for an earlier write.

The bench loads the map table with the task ``load_map_table(path, base)``, which
reads the case file ``tests/cases/map_table.hex`` with ``$readmemh`` into a sparse
array (one 32-bit PA a line, ``@LPN`` address records) and writes the entry of each
LPN to ``base + 4 * LPN``. The bench calls it at time 0 with the ``MAP_BASE`` that it
programs over APB. Single entries go through ``write_map_entry(base, lpn, pa)``, and
``read_map_entry(base, lpn)`` reads one back, for example to check the DRAM table
once ``pending_writes()`` is 0.

The checker calls ``$error`` on each of these:

- ARLEN other than 0, ARSIZE other than 4, ARBURST other than INCR, or an ARADDR not
  16-byte aligned
- AWLEN other than 0, AWSIZE other than 2, AWBURST other than INCR, or an AWADDR not
  4-byte aligned
- a WSTRB that is not one 4-byte lane, or not the lane of its AWADDR, and WLAST 0
- a valid dropped, or its payload changed, before ready
- more than 16 reads or 8 writes outstanding, and an ARID or AWID reused while
  outstanding
- an AR offered to a 16-byte beat while a write to that beat, offered in an earlier
  cycle, is unanswered
- RREADY or BREADY low while the response is valid

A W that comes before its AW has no address, so a read of its beat offered before
the AW is not caught.

Reference model
---------------

``model/ftl_ref.py`` computes what the ports show for translations, from the
interface document and the specification. It holds the map table and applies map
updates in command order. It decodes a PA into channel ``PA[31:30]``, die
``PA[29:27]`` and in-die address ``PA[26:0]``. For a load it gives the PAs allowed
against the updates of its LPN, including the window of 8 core cycles in which
either PA is right. It counts the AXI reads of a sequential scan from an empty cache
(one for each pair of LPNs), and with a map-cache model that takes loads one at a
time, the reads of set conflicts. Expected codeword words come from ``page_word`` and
``program_word``, written the same way as in ``tb_flash_pkg``.

``python3 model/ftl_ref.py --write-cases tests/cases`` writes the case files, the same
bytes on every run. Each begins with a line saying that it is generated and by what.
Every request list assumes a fresh start: a core reset, ``map_table.hex`` loaded,
dies never programmed.

.. list-table:: Case files
   :header-rows: 1

   * - file
     - contents
   * - ``map_table.hex``
     - the DRAM map table of every case, in whole 16-byte beats
   * - ``scan.hex``
     - 256 sequential loads spread over the 32 dies; 128 AXI reads
   * - ``conflict.hex``
     - loads one at a time into one set: four lines read twice cost 4 reads, then five lines read twice cost 10 more
   * - ``spread.hex``
     - 896 map updates, then 896 loads that hit, 28 for each die (the throughput workload); no AXI read
   * - ``ordering.hex``
     - loads against map updates of their LPN, an update during a fill, two updates of one LPN, and a half miss
   * - ``program.hex``
     - programs, read-back, an erase and the read of its block, and a failing program
   * - ``pattern_vectors.hex``
     - values of ``page_word`` and ``program_word`` for the smoke bench, to show that both implementations agree

A request list holds one 160-bit record a line for ``$readmemh``, with underscores
between the fields:

.. list-table:: Record fields
   :header-rows: 1

   * - bits
     - field
     - use
   * - 159:156
     - kind
     - 1 load, 2 map update, 3 program, 4 erase, 8 barrier, 9 expect AXI reads, A expect DRAM entry, F end
   * - 155:120
     - LPN
     - load, map update, DRAM entry
   * - 119:104
     - tag
     - request or command tag
   * - 103:72
     - PA
     - load: the PA once every earlier update has taken effect. Map update: the new PA. Program, erase: the page or block. DRAM entry: the expected entry
   * - 71:40
     - alternative PA
     - load: the PA before the latest update of its LPN since the last barrier, also right if the load is accepted within 8 core cycles of that update's command; equal to PA otherwise
   * - 39:36
     - data
     - load: 0 ``page_word`` pattern, 1 programmed with ``program_word(seed, word)``, 2 erased (all ones)
   * - 35:20
     - seed
     - program data seed (equal to the program's tag)
   * - 19:16
     - status
     - program: expected completion status; 1 means the bench makes it fail with ``fail_next_program``
   * - 15:0
     - count
     - expect AXI reads: reads since the start of the list

The bench offers each record after the previous one has been accepted. A barrier
waits until every earlier load has delivered its codeword, every earlier program and
erase has completed, and 16 core cycles have passed.

``--check-trace LOG`` checks a bench transcript against the ordering rules. It reads
lines ``MAP lpn pa`` (initial entries), ``UPDATE cycle lpn pa`` (the core cycle on
which the command was accepted) and ``LOAD cycle lpn pa`` (the accept cycle and the
PA that the load's codeword shows), with LPN and PA in hex, and fails on a load whose
PA the rules do not allow. ``--self-test`` checks the model on hand-worked cases and
exits with 1 on a failure; ``--self-test --wrong`` adds a deliberately wrong
expectation and must fail.

The smoke benches of both models and the self-test run with
``tests/unit/models/run_smoke.sh``. Each bench drives a legal sequence and, with
``+illegal``, a set of faults that the model must count one by one.

.. list-table:: Smoke runs
   :header-rows: 1

   * - run
     - result
   * - flash model, legal sequence (status, read, program, erase, suspend and resume of a program and of an erase, late suspend, failing program) and the pattern vectors
     - 0 faults, 10 array reads, 5 programs, 2 erases, 8 vectors agree
   * - flash model, 12 illegal sequences and one cut while ``cut_allowed``
     - each counted once; the cut is not a fault
   * - AXI model, 315 reads with 16 outstanding and 60 writes (a third with W first), read back
     - 0 faults, about 200 responses out of order, data correct
   * - AXI model with ``stall_aw`` 30, with and without ``read_before_write``
     - reads waited for writes in 586 cycles without it, in none with it
   * - AXI model, 6 illegal transfers
     - 7 faults, as expected (one transfer breaks two rules)
   * - reference self-test, and with a wrong expectation
     - 21 checks pass; the wrong one fails with exit code 1
