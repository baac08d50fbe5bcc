Windermere-BSU unit interfaces
==============================

The top module ``bsu`` holds the units side by side and wires them with the
signals below. Every unit runs on ``clk_core`` except ``bsu_cfg_port``. Each
unit takes ``clk``, ``rst`` (the synchronized reset of its domain, active high
and synchronous) and ``scan_en``, which it passes to the SE pin of its own
clock gates. Pulses are one core cycle long.

Intake to sequence buffer
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``fill_ready``
     - 1
     - seq_buffer
     - a bank is in FILL and takes records
   * - ``rec_valid``
     - 1
     - intake
     - write a record this cycle; only while ``fill_ready``
   * - ``rec_addr``
     - 11
     - intake
     - record index within the super-block, from 0
   * - ``rec_data``
     - 78
     - intake
     - stored record {word 1, word 0} with parity
   * - ``sb_close``
     - 1
     - intake
     - pulse, the FILL bank is complete; at the earliest in the cycle of its
       last ``rec_valid``
   * - ``sb_nrec``
     - 12
     - intake
     - records in the closed super-block, 1 to 2,048, valid with
       ``sb_close``
   * - ``sb_nseg``
     - 4
     - intake
     - segments in it, 1 to 8, valid with ``sb_close``
   * - ``sb_seg_last``
     - 88
     - intake
     - address of the last record of segment s in bits 11 s + 10 : 11 s,
       valid with ``sb_close`` for s below ``sb_nseg``

``fill_ready`` comes from a flop. On ``sb_close`` the FILL bank moves to DECIDE, and the next free bank, if
any, moves to FILL. ``fill_ready`` may fall in the cycle after ``sb_close``.
Banks are decided and released in the order they closed.

Intake to segment store (drain)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``drain_valid``
     - 1
     - write one slot word this cycle
   * - ``drain_bank``
     - 1
     - store bank, the super-block's index mod 2
   * - ``drain_slot``
     - 3
     - segment index within the super-block
   * - ``drain_word``
     - 7
     - word 0 to 95 of the slot, in order
   * - ``drain_data``
     - 64
     - the word, as in the specification (section Code counts and segment
       store)

The first drain word is issued five cycles after the close is taken, and the
96 words follow on consecutive cycles from flops. ``dec_start`` comes at the
earliest in the cycle after word 95, and never before the super-block's
``sb_close``, because the sequence buffer and the registers pair each
``dec_done`` with the oldest close. The write stage can hold the last record
behind ``fill_ready`` long after the last drain, so the intake counts the
closes that wait for a decision, and a super-block's last drain waits while
the one before it still waits for its start. ``sb_close`` comes in the cycle
of the last ``rec_valid``, and ``inject_used`` is ``rec_valid`` with the arm set, so
the registers clear the arm in that cycle.

The segment store writes macro ``drain_word`` mod 3 of the bank at address 32
``drain_slot`` + ``drain_word`` / 3. The intake drains only into a bank that
no decision is using.

Intake to merge control (decision)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``dec_start``
     - 1
     - intake
     - pulse, decide the oldest closed super-block once its last drain has
       ended; only while ``dec_busy`` is low
   * - ``dec_bank``
     - 1
     - intake
     - its store bank, valid with ``dec_start``
   * - ``dec_nseg``
     - 4
     - intake
     - its segments, 1 to 8
   * - ``dec_format``
     - 1
     - intake
     - its stream's format, 0 Zstandard, 1 Deflate
   * - ``dec_margin``
     - 32
     - regs
     - MERGE_MARGIN, latched by merge control on ``dec_start``
   * - ``dec_busy``
     - 1
     - merge_ctrl
     - a decision runs, from the cycle after ``dec_start`` to ``dec_done``
   * - ``dec_done``
     - 1
     - merge_ctrl
     - pulse, the boundary mask is known and the store bank is free
   * - ``dec_mask``
     - 8
     - merge_ctrl
     - bit s set when a partition ends after segment s, valid with
       ``dec_done``

``dec_busy`` is high from the cycle after ``dec_start`` through the
``dec_done`` cycle, so the next decision can start one cycle after
``dec_done``. ``dec_mask`` holds until the next start.

``dec_done`` goes to the intake, which frees the store bank, to the sequence
buffer, which marks the oldest DECIDE bank ready for release with its mask,
and to the registers, which time the decision.

Release to the registers
------------------------

The release reads the sequence buffer through ports of ``bsu_seq_buffer``.
``rel_valid`` offers the oldest decided bank that has not been taken, with its
segment count, segment last addresses and mask, and ``rel_take`` takes it.
Read data arrives three cycles after ``rd_valid``, and ``rd_last`` marks the
bank's last read, at which the bank is freed. The release keeps a five-entry
credit queue ahead of its output register, so its read issue never sees
``ec_ready``. Events reach the registers one cycle after the transfer, and
every count lands one cycle after its event.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``ev_seq_out``
     - 1
     - release
     - a record moved on the entropy-coder link
   * - ``ev_partition``
     - 1
     - release
     - that record had the partition-end bit
   * - ``ev_parity_error``
     - 1
     - release
     - that record had the parity-error bit
   * - ``release_busy``
     - 1
     - release
     - STATUS[4]

Intake to the registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``cfg_format``
     - 1
     - regs
     - CONTROL.format
   * - ``inject_armed``
     - 1
     - regs
     - CONTROL.parity_inject
   * - ``inject_used``
     - 1
     - intake
     - pulse, the armed inject went into the record written this cycle
   * - ``ev_seq_in``
     - 1
     - intake
     - a sequence was accepted
   * - ``ev_lit_bytes``
     - 3
     - intake
     - literal bytes counted this cycle, 0 to 4
   * - ``ev_stall``
     - 1
     - intake
     - ``mf_ready`` is low and the first table clear is done
   * - ``ev_protocol_error``
     - 1
     - intake
     - an accepted beat had a protocol error
   * - ``sb_close``
     - 1
     - intake
     - also counts SUPER_BLOCKS and starts the decision timer
   * - ``status_ready``
     - 1
     - intake
     - STATUS[0]
   * - ``status_stream_open``
     - 1
     - intake
     - STATUS[1]
   * - ``status_stream_format``
     - 1
     - intake
     - STATUS[2]

``dec_busy`` gives STATUS[3]. Each closed super-block holds a sequence-buffer
bank until its decision, so up to three wait at once, and the registers keep
three close times for the decision time.

Configuration crossing
----------------------

``bsu_cfg_port`` runs on ``clk_cfg`` and ``bsu_regs`` on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``xreq``
     - 1
     - cfg_port
     - request level, synchronized in ``bsu_regs`` by ``bsu_sync``
   * - ``xwrite``, ``xaddr``, ``xwdata``
     - 1, 6, 32
     - cfg_port
     - held from before ``xreq`` rises until after ``xack`` falls
   * - ``xack``
     - 1
     - regs
     - acknowledge level, synchronized in ``bsu_cfg_port`` by ``bsu_sync``
   * - ``xrdata``
     - 32
     - regs
     - held from before ``xack`` rises until after ``xreq`` falls

``bsu_regs`` also takes ``rst_cfg_n`` through its own ``bsu_reset_sync`` in
``clk_core`` (``port_rst``) and starts no access while it is high, so that a
request level left from before a configuration reset is never performed.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``bsu_sram_2048x39``
     - ``clk``, ``ce``, ``we``, ``addr[10:0]``, ``wdata[38:0]``,
       ``rdata[38:0]``
   * - ``bsu_sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``
   * - ``bsu_regfile_64x64``
     - ``clk``, ``rd_en``, ``rd_addr[5:0]``, ``rd_data[63:0]``, ``wr_en``,
       ``wr_addr[5:0]``, ``wr_data[63:0]``
   * - ``bsu_clock_gate``
     - ``clk``, ``enable``, ``reset``, ``scan_en``, ``gated_clk``; the kit's
       ICG with ENA = ``enable`` | ``reset``
   * - ``bsu_sync``
     - ``clk``, ``d``, ``q``; two flops, no reset
   * - ``bsu_reset_sync``
     - ``clk``, ``rst_n``, ``scan_mode``, ``rst``; two stages cleared by
       ``rst_n`` and a third without reset, so ``rst`` rises one edge after
       ``rst_n`` falls and falls three edges after it rises; follows
       ``rst_n`` directly while ``scan_mode`` is high

Read data of each macro appears in the cycle after the read and is registered
by its user before any logic.
