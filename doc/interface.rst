Anole-CXB interface
===================

Anole-CXB is one slice of the accelerator's CXL.cache bridge. Towards the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. This note gives what can be seen at the ports and registers: every port, every flit field, the opcodes in use, the mapping between the two protocols, and the outcome wherever two requests meet on one line or one resource. The design itself is in the specification.

Four slices share the x16 port. A line belongs to slice ``Addr[7:6]``. The slice never looks at those two bits except as part of the tag, so every slice is built and tested alike. The testbench of one slice drives one value of ``Addr[7:6]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 500 MHz, from the same source as ``clk``, rising edge on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1 in every test mode, bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs, 0 in the RTL

Each reset is released through a two-stage synchronizer of its own clock. Every port signal is sampled and driven on the rising edge of its clock. The AXI4-Lite ports belong to ``axi_clk``, all others to ``clk``.

CHI ports (west edge)
---------------------

Each CHI channel uses the CHI link-layer signals ``flitv``, ``flit`` and ``lcrdv``. A transmitter sends a flit only while it holds a link credit, and a receiver grants one credit per ``lcrdv`` cycle. ``flitpend`` is not used.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``chi_rxreq_flitv``, ``chi_rxreq_flit``
     - in
     - 1, 81
     - requests from the mesh
   * - ``chi_rxreq_lcrdv``
     - out
     - 1
     - request credit to the mesh
   * - ``chi_rxrsp_flitv``, ``chi_rxrsp_flit``
     - in
     - 1, 40
     - CompAck and snoop responses
   * - ``chi_rxrsp_lcrdv``
     - out
     - 1
     -
   * - ``chi_rxdat_flitv``, ``chi_rxdat_flit``
     - in
     - 1, 309
     - CopyBackWrData and SnpRespData
   * - ``chi_rxdat_lcrdv``
     - out
     - 1
     -
   * - ``chi_txsnp_flitv``, ``chi_txsnp_flit``
     - out
     - 1, 77
     - snoops to the mesh
   * - ``chi_txsnp_lcrdv``
     - in
     - 1
     - snoop credit from the mesh
   * - ``chi_txrsp_flitv``, ``chi_txrsp_flit``
     - out
     - 1, 40
     - Comp and CompDBIDResp
   * - ``chi_txrsp_lcrdv``
     - in
     - 1
     -
   * - ``chi_txdat_flitv``, ``chi_txdat_flit``
     - out
     - 1, 309
     - CompData
   * - ``chi_txdat_lcrdv``
     - in
     - 1
     -
   * - ``chi_rx_linkactivereq``
     - in
     - 1
     - the mesh asks to run the inbound link
   * - ``chi_rx_linkactiveack``
     - out
     - 1
     - the slice's answer for the inbound link
   * - ``chi_tx_linkactivereq``
     - out
     - 1
     - the slice asks to run the outbound link
   * - ``chi_tx_linkactiveack``
     - in
     - 1
     - the mesh's answer for the outbound link

Flit formats
~~~~~~~~~~~~

Field names are those of the AMBA CHI specification for the subset that we use. Node IDs are 7 bits, transaction IDs 8 bits and addresses 52 bits. Every request and snoop is for a full 64-byte line, so ``Size`` and byte enables are not carried.

.. list-table:: REQ flit (81 bits)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 6:0
     - TgtID
     - the slice's node ID (not checked)
   * - 13:7
     - SrcID
     - requester
   * - 21:14
     - TxnID
     - requester's transaction ID
   * - 27:22
     - Opcode
     - see below
   * - 79:28
     - Addr
     - byte address, bits 5:0 ignored
   * - 80
     - ExpCompAck
     - the requester will send CompAck

.. list-table:: RSP flit (40 bits)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 6:0
     - TgtID
     -
   * - 13:7
     - SrcID
     -
   * - 21:14
     - TxnID
     -
   * - 26:22
     - Opcode
     -
   * - 28:27
     - RespErr
     - 0 OK, 2 DERR, 3 NDERR
   * - 31:29
     - Resp
     - cache state
   * - 39:32
     - DBID
     -

.. list-table:: DAT flit (309 bits)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 6:0
     - TgtID
     -
   * - 13:7
     - SrcID
     -
   * - 21:14
     - TxnID
     -
   * - 28:22
     - HomeNID
     -
   * - 32:29
     - Opcode
     -
   * - 34:33
     - RespErr
     -
   * - 37:35
     - Resp
     -
   * - 45:38
     - DBID
     -
   * - 47:46
     - DataID
     - 0 for bytes 31:0 of the line, 2 for bytes 63:32
   * - 51:48
     - Poison
     - one bit for each 64 bits of Data
   * - 307:52
     - Data
     - 256 bits
   * - 308
     - reserved
     - driven 0, ignored

.. list-table:: SNP flit (77 bits)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 6:0
     - TgtID
     - the snoop target node (register ``SNP_TARGET``)
   * - 13:7
     - SrcID
     - the slice's node ID
   * - 21:14
     - TxnID
     - snoop tracker entry
   * - 26:22
     - Opcode
     -
   * - 75:27
     - Addr
     - address bits 51:3, bits 2:0 of the line offset zero
   * - 76
     - RetToSrc
     - 0

Opcodes in use:

.. list-table::
   :header-rows: 1

   * - channel
     - opcode
     - name
   * - REQ
     - 0x00
     - ReqLCrdReturn
   * - REQ
     - 0x01, 0x03, 0x07
     - ReadShared, ReadOnce, ReadUnique
   * - REQ
     - 0x0D, 0x1B
     - Evict, WriteBackFull
   * - RSP
     - 0x0
     - RespLCrdReturn
   * - RSP
     - 0x1, 0x2
     - SnpResp, CompAck
   * - RSP
     - 0x4, 0x5
     - Comp, CompDBIDResp
   * - DAT
     - 0x0
     - DataLCrdReturn
   * - DAT
     - 0x1, 0x2, 0x4
     - SnpRespData, CopyBackWrData, CompData
   * - SNP
     - 0x00
     - SnpLCrdReturn
   * - SNP
     - 0x01, 0x03, 0x07
     - SnpShared, SnpOnce, SnpUnique

``Resp`` encodings are CHI's: I 0b000, SC 0b001, UC 0b010, and with PassDirty I_PD 0b100, SC_PD 0b101, UC_PD 0b110 (UD_PD on CompData).

The slice does not read these inbound fields, and a value in them has no effect:

- ``TgtID`` of every inbound flit, and ``SrcID`` of RSP and DAT flits. Responses and data are matched by ``TxnID`` alone.
- REQ ``Addr`` bits 5:0, since every request is for a whole line.
- RSP ``RespErr``, ``Resp`` bit 2 and ``DBID``. The slice takes SnpResp and CompAck only, and a SnpResp without data never passes dirty.
- DAT ``TxnID`` bit 7, since it names a data-buffer slot or a snoop tracker entry, both below 128. DAT ``HomeNID``, ``RespErr``, ``DBID``, ``DataID`` bit 0 (always 0) and bit 308.

Outbound flits carry these fields at fixed values:

- TXSNP ``TxnID`` bits 7:5, ``Opcode`` bits 4:3, ``Addr`` bits 2:0 and ``RetToSrc`` are 0, and ``Opcode`` bit 0 is 1.
- TXRSP ``Opcode`` bits 4:1 are 0b0010 (Comp or CompDBIDResp), ``Resp`` bits 2 and 0 are 0 (I or UC), and ``DBID`` bit 7 is 0.
- TXDAT ``Opcode`` is CompData. ``RespErr`` bit 0, ``DBID`` bit 7, ``DataID`` bit 0 and bit 308 are 0. ``HomeNID`` equals ``SrcID``, and the four ``Poison`` bits are equal.

Link activation and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction has the CHI link activation states STOP, ACTIVATE, RUN and DEACTIVATE, formed by its ``linkactivereq`` and ``linkactiveack``.

- Inbound (the mesh transmits). The slice raises ``chi_rx_linkactiveack`` one cycle or more after it sees ``chi_rx_linkactivereq`` high, but never while the core is in reset. In RUN it grants the credits set in ``CREDITS`` (at most 8 on each channel) and one more for each flit that leaves its queue. When the mesh lowers ``chi_rx_linkactivereq``, the slice stops granting, takes the mesh's returned credits as ``LCrdReturn`` flits (opcode 0, no other effect), and lowers the ack once every granted credit is back.
- Outbound (the slice transmits). The slice raises ``chi_tx_linkactivereq`` when the core leaves reset, and sends flits only in RUN and only with credits that the mesh granted after the ack. The slice never deactivates the outbound link except by a core reset.

The slice's inbound queues hold 8 REQ flits, 8 RSP flits and 8 DAT beats, so ``CREDITS`` resets to 8 on each channel. A mesh that grants the slice more than 15 credits on one channel is outside this specification.

CXL.cache ports (east edge)
---------------------------

Every CXL channel is a valid/ready stream: a transfer happens on a rising edge of ``clk`` where both are high, and ``valid`` with the fields stays until then. The opcode and field names follow the CXL specification, with 12-bit CQID and UQID. The D2H request carries the line address only.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``cxl_d2h_req_valid``, ``cxl_d2h_req_ready``
     - out, in
     - 1, 1
     -
   * - ``cxl_d2h_req_opcode``
     - out
     - 5
     - see below
   * - ``cxl_d2h_req_cqid``
     - out
     - 12
     - conflict-table entry, bits 11:9 zero
   * - ``cxl_d2h_req_address``
     - out
     - 46
     - line address, bits 51:6
   * - ``cxl_d2h_rsp_valid``, ``cxl_d2h_rsp_ready``
     - out, in
     - 1, 1
     -
   * - ``cxl_d2h_rsp_opcode``
     - out
     - 5
     -
   * - ``cxl_d2h_rsp_uqid``
     - out
     - 12
     - the snoop's UQID
   * - ``cxl_d2h_data_valid``, ``cxl_d2h_data_ready``
     - out, in
     - 1, 1
     -
   * - ``cxl_d2h_data_uqid``
     - out
     - 12
     - UQID of the snoop or of the GO_WritePull
   * - ``cxl_d2h_data_chunk``
     - out
     - 1
     - 0 for bytes 31:0, 1 for bytes 63:32
   * - ``cxl_d2h_data_bogus``
     - out
     - 1
     - the writeback holds no valid data
   * - ``cxl_d2h_data_poison``
     - out
     - 1
     -
   * - ``cxl_d2h_data_data``
     - out
     - 256
     -
   * - ``cxl_h2d_req_valid``, ``cxl_h2d_req_ready``
     - in, out
     - 1, 1
     - host snoops
   * - ``cxl_h2d_req_opcode``
     - in
     - 3
     -
   * - ``cxl_h2d_req_address``
     - in
     - 46
     - line address, bits 51:6
   * - ``cxl_h2d_req_uqid``
     - in
     - 12
     -
   * - ``cxl_h2d_rsp_valid``, ``cxl_h2d_rsp_ready``
     - in, out
     - 1, 1
     - GO and GO_WritePull
   * - ``cxl_h2d_rsp_opcode``
     - in
     - 4
     -
   * - ``cxl_h2d_rsp_rspdata``
     - in
     - 12
     - GO: the state in bits 3:0. GO_WritePull: the UQID
   * - ``cxl_h2d_rsp_cqid``
     - in
     - 12
     -
   * - ``cxl_h2d_data_valid``, ``cxl_h2d_data_ready``
     - in, out
     - 1, 1
     - read data from the host
   * - ``cxl_h2d_data_cqid``
     - in
     - 12
     -
   * - ``cxl_h2d_data_chunk``
     - in
     - 1
     -
   * - ``cxl_h2d_data_goerr``
     - in
     - 1
     - the host failed the read
   * - ``cxl_h2d_data_poison``
     - in
     - 1
     -
   * - ``cxl_h2d_data_data``
     - in
     - 256
     -

.. list-table:: CXL opcodes in use
   :header-rows: 1

   * - channel
     - encoding
     - name
   * - D2H request
     - 0b00001, 0b00010, 0b00011
     - RdCurr, RdOwn, RdShared
   * - D2H request
     - 0b00101, 0b01010, 0b01011
     - RdOwnNoData, DirtyEvict, CleanEvictNoData
   * - D2H response
     - 0b00100, 0b00110, 0b00101, 0b00001
     - RspIHitI, RspVHitV, RspIHitSE, RspSHitSE
   * - D2H response
     - 0b00111, 0b01111, 0b10110
     - RspSFwdM, RspIFwdM, RspVFwdV
   * - H2D request
     - 0b001, 0b010, 0b011
     - SnpData, SnpInv, SnpCur
   * - H2D response
     - 0b0100, 0b0101
     - GO, GO_WritePull
   * - GO state (RspData 3:0)
     - 0b0011, 0b0001, 0b0010, 0b0110, 0b0100
     - I, S, E, M, Err

AXI4-Lite port (north edge)
---------------------------

A plain AXI4-Lite slave with a 12-bit byte address and 32-bit data, clocked by ``axi_clk``. Port names are ``s_axi_`` followed by the channel and the field: ``s_axi_aw_valid``, ``s_axi_aw_ready``, ``s_axi_aw_addr[11:0]``, ``s_axi_w_valid``, ``s_axi_w_ready``, ``s_axi_w_data[31:0]``, ``s_axi_w_strb[3:0]``, ``s_axi_b_valid``, ``s_axi_b_ready``, ``s_axi_b_resp[1:0]``, ``s_axi_ar_valid``, ``s_axi_ar_ready``, ``s_axi_ar_addr[11:0]``, ``s_axi_r_valid``, ``s_axi_r_ready``, ``s_axi_r_data[31:0]``, ``s_axi_r_resp[1:0]``. There is no ``prot``.

- One access is performed at a time. A write is taken when both AW and W have been accepted, and the port accepts no other access until its B or R transfer has completed.
- Address bits 1:0 are ignored. ``s_axi_w_strb`` selects bytes of a register or a bias word.
- An access to an unmapped address answers SLVERR (0b10), a read returns 0, and a write changes nothing. Every other access answers OKAY.
- A read that races a counter increment returns the value before or after it; both are correct.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x43584231
     - block identifier
   * - 0x004
     - ``NODE``
     - RW
     - 0x00000000
     - bits 6:0 the slice's CHI node ID (SrcID of its flits, HomeNID of CompData), bits 22:16 ``SNP_TARGET``, the node that receives every snoop. Flits sent more than one cycle after the write's B response carry the new IDs, and flits sent from its acceptance until then may carry either
   * - 0x008
     - ``DEVMEM``
     - RW
     - 0x00000000
     - bit 31 enables the device-memory range, bits 17:0 its base (address bits 51:34). It is written only while no request is outstanding
   * - 0x00C
     - ``CREDITS``
     - RW
     - 0x00080808
     - inbound credits granted at activation: bits 3:0 REQ, 11:8 RSP, 19:16 DAT, each 1 to 8 (larger values read back as 8, 0 as 1). The value held in the cycle before ``chi_rx_linkactiveack`` rises is used for that activation
   * - 0x010
     - ``WRITE_AGE``
     - RW
     - 0x00000004
     - bits 3:0, the cycles (1 to 15, 0 read back as 1) that a row write waits before it takes its bank from the lookup
   * - 0x014
     - ``STATUS``
     - RO
     -
     - bit 0 core ready (sweep done), bit 1 bias flip in progress, bit 2 quiet period after a core reset, bits 13:8 window entries in use, bits 21:16 snoop tracker entries in use, bits 29:24 replay entries in use
   * - 0x020
     - ``REQ_COUNT``
     - RW1C
     - 0
     - CHI requests taken from the request input queue, those answered NDERR included. LCrdReturn flits are not counted. Writing any value with any strobes clears every counter at 0x020 to 0x03C
   * - 0x024
     - ``SNP_COUNT``
     - RW1C
     - 0
     - host snoops accepted
   * - 0x028
     - ``REPLAY_COUNT``
     - RW1C
     - 0
     - requests sent to the replay queue
   * - 0x02C
     - ``STALL_COUNT``
     - RW1C
     - 0
     - cycles in which a request waited at stage 1 for a free window, replay or output entry
   * - 0x030
     - ``DROP_COUNT``
     - RW1C
     - 0
     - transfers dropped: H2D responses and H2D data beats whose CQID is not outstanding or whose opcode is unknown, RXRSP and RXDAT flits of the same kinds, and any H2D response, H2D data beat, CompAck or CopyBackWrData that its entry or slot does not wait for, one count each
   * - 0x034
     - ``FLIP_COUNT``
     - RW1C
     - 0
     - bias flips completed, one for each granule that a flip sets to device bias. A flip that fails does not count
   * - 0x038
     - ``ERROR_COUNT``
     - RW1C
     - 0
     - one count for each GO with state Err, each H2D data beat with ``goerr``, and each request answered with NDERR
   * - 0x03C
     - ``CTX_STALL_COUNT``
     - RW1C
     - 0
     - cycles in which a context write waited in its queue
   * - 0x400 to 0x7FC
     - ``BIAS[0..255]``
     - RW
     - 0
     - bias table, word ``w`` holds granules ``32w`` to ``32w+31``, bit 1 means device bias

Counters wrap at 2^32. Every other offset is unmapped.

Translation
-----------

Requests
~~~~~~~~

Every accepted request takes an entry of the conflict table, except a device-memory read that finds device bias. The CQID is the entry number: bits 8:2 the set index (address bits 14:8), bits 1:0 the way, bits 11:9 zero. The slice never sends RetryAck.

The slice keeps no directory of the device's caches and never snoops a requester on behalf of another. It keeps the device as a whole coherent with the host, and serializes the transactions to each line. The requesters of the mesh are kept coherent with one another by the mesh, outside this block, under one rule: a requester may send ReadShared or ReadUnique for a line only while no other requester holds the line in any state or has a ReadShared or ReadUnique for it outstanding, unless that other requester has already sent its WriteBackFull or Evict for the line. A line is therefore held by at most one requester of the mesh at a time. A requester that holds a line in UD must also have sent its WriteBackFull before another requester's ReadOnce for that line is sent. The slice serves these requests in arrival order, because a request waits behind the earlier entry of its line. Host snoops go to the snoop target node, which forwards them to every requester that may hold the line and returns one combined response. ExpCompAck is taken from ReadShared, ReadUnique and ReadOnce to host memory, and ignored on every other request. A device-memory request never waits for CompAck, and its requester must not send one. A ReadOnce with ExpCompAck 1 retires after its data, and the slot named in its CompData DBID is held until its CompAck.

.. list-table::
   :header-rows: 1

   * - CHI request
     - D2H request
     - host answer
     - to the requester
     - entry retires
   * - ReadShared
     - RdShared
     - GO-S, GO-E, GO-M or GO-I, then data
     - CompData with Resp SC, UC, UD_PD or I
     - on CompAck, or after the data if ExpCompAck is 0
   * - ReadUnique
     - RdOwn
     - GO-E or GO-M, then data
     - CompData UC or UD_PD
     - as above
   * - ReadOnce
     - RdCurr
     - data only, no GO
     - CompData I
     - after the data
   * - WriteBackFull
     - DirtyEvict
     - GO_WritePull with a UQID
     - CompDBIDResp once a data-buffer slot is free, then the requester's CopyBackWrData goes out as D2H data with that UQID
     - after the second D2H data beat
   * - Evict
     - CleanEvictNoData
     - GO-I
     - Comp, Resp I
     - after Comp
   * - any read to device memory, host bias
     - RdOwnNoData
     - GO-E or GO-M, or GO-Err, which gives Comp with Resp I and RespErr DERR and counts in ``ERROR_COUNT``
     - Comp with Resp UC, and the granule's flip may start (see below)
     - after Comp
   * - any read to device memory, device bias
     - none
     -
     - Comp with Resp UC
     - no entry
   * - any other opcode
     - none
     -
     - Comp with RespErr NDERR
     - no entry

A request is a device-memory request when ``DEVMEM`` bit 31 is set and address bits 51:34 equal ``DEVMEM`` bits 17:0. Its granule is address bits 33:21. Writebacks and evictions to device memory go to the host like host-memory lines.

Bias flips
~~~~~~~~~~

A device-memory read that finds host bias does not change the bias table itself. The host may still hold other lines of the granule, possibly dirty, so the slice first takes ownership of every line of the granule that it serves, and only then sets the granule to device bias. This is called a flip, and one flip runs at a time.

- A device-memory read (ReadShared, ReadUnique or ReadOnce) that finds host bias while no flip is in progress starts a flip of its granule when it takes its table entry. The read itself is served as in the table above.
- The flip sends RdOwnNoData for 8,192 lines: address bits 51:21 of the granule, bits 20:8 from 0 to 8,191 in ascending order, and bits 7:6 of the read that started it.
- Each of these lines is an ordinary request of the slice. It takes a table entry and its CQID, waits behind an earlier entry of its line or for a free way like any request, and may therefore reach the D2H port out of order. Its entry retires after its GO, and nothing is sent to the mesh for it. The line of the read that started the flip is sent twice, and the second waits until the read's entry retires.
- When every line has had its GO, the granule's bit is written by a read-modify-write of its bias word, and ``FLIP_COUNT`` counts one.
- A GO-Err for any line fails the flip. The bit is not written and ``FLIP_COUNT`` does not count, but the remaining lines are still sent, and the flip ends with the last GO. A GO-Err is also counted in ``ERROR_COUNT``.
- ``STATUS`` bit 1 reads 1 from the start of a flip until it ends.
- With no other traffic, a flip ends within 8,192 + R + 64 cycles after the read that starts it takes its table entry, where R is the host round trip of its lines (D2H request to GO). This holds for R up to 490 cycles. A longer round trip fills the 512 table entries and slows the flip.
- Under full request traffic, with a new request waiting at stage 1 in every cycle, the sequencer still sends a line into the pipeline at least once every 9 cycles, and the flip ends within 9 x 8,192 + R + 64 cycles. Replays, which go first, and stalls of stage 1 (see Lines that meet) can hold a line longer.

While a flip is in progress, a device-memory read to its granule is sent to the host as RdOwnNoData and answered with Comp UC after its GO, even if a register write has set the granule's bit in the meantime. A device-memory read to another granule in host bias is served in the same way and starts no flip, and a device-memory read that finds device bias is answered at once.

CompData and Comp carry ``TgtID`` = the requester's SrcID and ``TxnID`` = its TxnID. CompData carries ``HomeNID`` = the slice's node ID. For a read that sends CompAck it carries ``DBID`` = a data-buffer slot that the entry holds until its CompAck, and the requester sends CompAck with ``TxnID`` = that DBID. A read without CompAck (ReadOnce, ReadShared or ReadUnique with ExpCompAck 0) holds a slot at most until its last CompData beat, and its CompData carries DBID 0. Both beats of one CompData carry the same DBID. CompDBIDResp carries the data-buffer slot as ``DBID``, and the requester sends CopyBackWrData with ``TxnID`` = that slot. A CopyBackWrData with Resp I goes to the host with ``bogus`` set.

A GO with Err makes both CompData beats carry RespErr DERR, Resp I and every Poison bit. ``goerr`` acts on the beat that carries it in the same way, and a host sets it on both beats of a line. H2D data with ``poison`` sets every Poison bit of its beat. A GO-I to a ReadShared gives CompData I. ``cxl_d2h_data_poison`` is the OR of the four Poison bits of the CHI beat.

H2D data for a CQID is taken only once the GO for that CQID has been recorded, except for RdCurr, which has no GO. Data that arrives first waits in the two-entry H2D data skid buffer and then at the port with ``cxl_h2d_data_ready`` low, and data behind it waits too. The two chunks of a line may come in either order and lines may interleave, but at most four lines may have one chunk delivered and the other not. The GO is never held, so the wait always ends. The host must send the GO no later than its data to reach the full data rate. The slice takes each beat as soon as TXDAT has a credit and the context of the read has been fetched, which it does only while more than 16 data-buffer slots are free. A read that sends CompAck takes its slot at the same time. While GO_WritePulls hold all but 16 slots, read data therefore waits at the port even with TXDAT credits.

Snoops
~~~~~~

Every snoop goes to the node in ``SNP_TARGET``, which combines the answers of the device's caches and returns one response. The snoop's TxnID is its tracker entry, and each snoop holds a data-buffer slot until its response.

.. list-table::
   :header-rows: 1

   * - H2D snoop
     - CHI snoop
   * - SnpData
     - SnpShared
   * - SnpInv
     - SnpUnique
   * - SnpCur
     - SnpOnce

.. list-table::
   :header-rows: 1

   * - mesh answer
     - SnpInv or SnpData
     - SnpCur
   * - SnpResp I
     - RspIHitI
     - RspVHitV
   * - SnpResp SC
     - RspSHitSE
     - RspVHitV
   * - SnpResp UC
     - RspIHitSE
     - RspVHitV
   * - SnpRespData I_PD
     - RspIFwdM and D2H data
     - RspVFwdV and D2H data
   * - SnpRespData SC_PD
     - RspSFwdM and D2H data
     - RspVFwdV and D2H data
   * - SnpRespData UC_PD
     - RspIFwdM and D2H data
     - RspVFwdV and D2H data
   * - SnpRespData I, SC or UC
     - as SnpResp of that state, data dropped
     - RspVFwdV and D2H data

An H2D request with any other opcode is handled as SnpInv. RXRSP and RXDAT flits with an opcode that the slice does not use, or for a transaction that is not outstanding, are dropped and counted in ``DROP_COUNT``, as is any H2D response, H2D data beat, CompAck or CopyBackWrData that its entry or slot does not wait for.

A snoop's D2H data and its D2H response may come in either order.

Lines that meet
---------------

These are the outcomes wherever requests or snoops meet on one line or one resource. Where no outcome is given, the order is free.

- **Request behind a line in flight.** A request whose line is held by a table entry, a window entry or a snoop tracker entry waits in the replay queue and is taken again after that entry retires. It is therefore served strictly after the earlier transaction. Two requests to one line are served in the order in which they first reached stage 3.
- **Request to a full set.** A request to a set whose four ways are all taken waits in the replay queue until any entry of that set retires.
- **Replays, new requests and flip lines.** A replay goes into the pipeline ahead of any new request. Among replays that are ready the oldest goes first. The lines of a bias flip go after new requests, but once the next flip line has waited 8 cycles it goes ahead of new requests until it enters the pipeline.
- **Read at the end of a flip.** A device-memory read to the granule of a flip that enters stage 1 before the cycle after the bias table accepts the flip's write is sent to the host. One that enters later finds device bias. At the ports, a read that arrives within 64 cycles of the flip's last GO may therefore be served either way.
- **Request and snoop in the same cycle.** When a request and a snoop to one line decide in the same cycle, the snoop goes to the mesh first and the request is replayed. At the ports, a request that reaches RXREQ no earlier than a snoop's H2D transfer waits for that snoop's answer when the snoop reaches TXSNP 5 cycles after its transfer. For a snoop that waited in the H2D skid buffer the order is free.
- **Host snoops.** The host sends no GO for a line while its snoop of that line is outstanding, and has at most one snoop of a line outstanding. A snoop is outstanding until its D2H response and data have been sent.
- **Snoop while a request waits for GO.** The snoop goes to the mesh at once, and the GO follows its answer.
- **Snoop after GO, before CompAck.** The snoop waits until the requester's CompAck, as a CHI home node must, and then goes to the mesh. Snoops that wait are sent in arrival order for one line. A read without CompAck holds the snoop until its last CompData beat.
- **Snoop during a writeback.** Before GO_WritePull the requester still owns the line and the snoop goes to the mesh. After GO_WritePull the snoop goes to the mesh too, since the host has ordered the writeback first. The response can then be RspIHitI while the line's data is still on its way as D2H data, so the host must take the pulled data before it completes the snoop.
- **GO while TXRSP or TXDAT has no credit.** The GO is still taken in the cycle it arrives and recorded against its entry. ``cxl_h2d_rsp_ready`` is low only while the core is in reset.
- **GO_WritePull while every data-buffer slot is taken.** The GO_WritePull is still taken in the cycle it arrives, and its CompDBIDResp follows when a slot is free. The order in which writebacks of different lines get their CompDBIDResp is free.
- **CompAck and snoop responses.** RXRSP is never held behind a request or a snoop.
- **Stalls.** A request enters stage 1 only while the free window entries, the free replay entries and the free D2H request output entries each outnumber the requests in stages 1 to 3. A snoop is accepted at ``cxl_h2d_req`` only while the free snoop tracker entries, the free hold queue entries and the free D2H response output entries each outnumber the snoops in stages 1 to 3, so a snoop never waits in stage 3.
- **AXI4-Lite and the pipeline on the bias table.** A bias lookup of the request pipeline goes first. A register write to a bias word and a bias flip to the same word are performed in the order in which they reach the bias table, and each is a read-modify-write of the whole word, so neither loses the other's bit. A device-memory read that reaches RXREQ more than two cycles after the B response of a write to its bias word follows the new bit, and one that arrives from the write's acceptance until then may follow either.

Resets
------

A reset of one domain alone leaves the other running.

- ``rst_n`` alone. Every transaction in flight is abandoned and every table, queue and counter is cleared. Every register, the bias table included, returns to its reset value. The slice lowers ``chi_rx_linkactiveack`` and ``chi_tx_linkactivereq`` and holds every ``cxl_*_ready`` low. After the release it clears the 256 words of the bias table (256 cycles), and until then it counts as in reset: no link is activated, no credit is granted, no CXL ready is raised and the AXI4-Lite port accepts nothing. ``STATUS`` bit 0 then reads 1. The CXL readies rise 260 cycles after ``rst_n`` rises, and the AXI4-Lite port accepts an access within 6 cycles after that.
- After the sweep the slice runs a quiet period of 2,048 cycles (parameter ``RESET_QUIET_CYCLES``). The CHI links come up and grant credits, every CXL ready is raised, and host snoops are served as usual. No request is taken from the request input queue, so requests from the mesh wait there. Since no CQID is outstanding, every H2D response and data beat is dropped and counted in ``DROP_COUNT``. ``STATUS`` bit 2 reads 1 during the quiet period.
- An AXI4-Lite access that has been accepted when ``rst_n`` is asserted is answered SLVERR (read data 0), and its effect on the registers is either complete or absent. A write counts as accepted once both AW and W have been taken. A write with only one of them taken when ``rst_n`` is asserted is performed after the sweep.
- ``axi_rst_n`` alone. Only the AXI4-Lite port stops. An access in flight is abandoned without a response, and its effect on the registers is either complete or absent. Core traffic goes on.
- Either reset clears both ends of the handshake between the AXI4-Lite port and the registers, so an access is never performed twice.
- While ``rst_n`` is low, every CHI flitv, lcrdv and link activation output and every CXL valid and ready output is low, from the moment ``rst_n`` falls and before any clock edge, whatever state the slice powered up in. While ``axi_rst_n`` is low, the same holds for the AXI4-Lite valid and ready outputs.

Around a core reset alone each peer must do the following.

- The mesh, when it sees ``chi_rx_linkactiveack`` fall while it holds ``chi_rx_linkactivereq`` high, takes the inbound link as stopped: it discards the credits it holds for the slice and every flit not yet sent, lowers ``chi_rx_linkactivereq``, and may raise it again once the ack is low. When it sees ``chi_tx_linkactivereq`` fall, it forgets the credits it has granted, stops granting, and lowers ``chi_tx_linkactiveack``. Flits that it receives in the cycle of the fall are dropped.
- The mesh's requesters treat every transaction to the slice as lost and may issue it again after the links run.
- The host receives no response for snoops in flight, and must not depend on one. H2D responses and data whose CQID is not outstanding are dropped and counted in ``DROP_COUNT``.
- The link layer delivers every H2D message that it holds for requests sent before the reset, and the host answers each of those requests, within 2,048 cycles after the slice raises its CXL ready signals. A request after the quiet period may reuse any CQID, and a later answer to an old request would complete it.

Performance at the ports
------------------------

- Request latency is counted from the cycle in which ``chi_rxreq_flitv`` is high at the port to the first cycle in which ``cxl_d2h_req_valid`` is high for that request. Snoop latency is counted from the cycle of the ``cxl_h2d_req`` transfer to the first cycle in which ``chi_txsnp_flitv`` is high for that snoop. Without contention both are 5 cycles, and the specification's bound is 6.
- The slice accepts one request and one snoop each cycle and moves one 64-byte line each way every two cycles, when the mesh and the host return credits, GOs and data in time and the addresses spread over the sets. The specification gives the rates for other address streams.
