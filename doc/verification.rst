Anole-CXB verification
======================

The top-level testbench ``tb/anole_cxb_tb.sv`` drives every port of ``anole_cxb`` as the interface specification states it and compares every response that comes back. It was written from that note alone. The peers are models of what sits around the slice: a CHI mesh with its requesters and snoop target, a CXL host, and an AXI4-Lite master. Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/anole_cxb_tb.sv``
     - clocks and resets, the design, the runs, the directed-case player, the watchdog
   * - ``tb/cxb_tb_pkg.sv``
     - encodings, the request and snoop scoreboards, host memory and directory, requester caches, the ownership and data checks, the mesh rule
   * - ``tb/cxb_tb_mesh.sv``
     - CHI link activation and credits in both directions, 64 requesters with their caches, the snoop target
   * - ``tb/cxb_tb_host.sv``
     - CXL host: memory and directory, GO, GO_WritePull and data after a set round trip, snoops, GO-Err, goerr, poison, ready back-pressure
   * - ``tb/cxb_tb_axil.sv``
     - AXI4-Lite master with one access at a time

``clk`` runs at ``+period_ns`` (1 ns by default) and ``axi_clk`` at twice that period, with a rising edge on every other rising edge of ``clk``. The peers drive and sample at the falling edge, half a period away from the edges that the design uses, so that the bench behaves the same on RTL and on a netlist without delays. The AXI4-Lite master acts on the falling edge of ``clk`` inside the first half of each ``axi_clk`` period.

The peers follow the duties that the interface note gives them:

- The mesh sends a flit only with a credit that it holds, grants TXSNP, TXRSP and TXDAT credits only in RUN, returns its credits as LCrdReturn flits when it deactivates the inbound link, and drops its credits and unsent flits when the slice takes a link down.
- The requesters obey the mesh rule for reads of one line. The bench fails if its own traffic breaks the rule.
- The host sends a GO no later than its data in the full-rate runs, never sends a GO for a line while its own snoop to that line is open, takes the pulled data before it completes a snoop of that line, and abandons its transactions at a core reset.

Every response is compared when it arrives:

- D2H request: opcode by the translation table, address, CQID bits 11:9 zero and bits 8:2 equal to the set index, CQID not in use, and at most one entry per line between its D2H request and its retire.
- CompData, Comp and CompDBIDResp: target, TxnID, SrcID and HomeNID, Resp, RespErr, Poison of each beat, DataID, data, one DBID for both beats, DBID not in use, and no response before the host has answered.
- TXSNP: opcode by the snoop table, address, TgtID ``SNP_TARGET``, SrcID, RetToSrc, TxnID not in use, and no snoop to the mesh between a recorded GO and its CompAck.
- D2H response and data: opcode by the snoop-answer table, UQID, chunk, bogus, poison (the OR of the CHI Poison bits) and data.
- Coherence: at most one requester holds a line unique, the host directory covers every copy in the device, every copy holds the latest value written anywhere, and the host never serves stale memory.
- Links and credits: no flit without a credit, no credit outside RUN, no more inbound credits held than ``CREDITS`` allows, and every inbound credit back when the traffic has drained.
- Resets: nothing accepted, no link activated and no CXL ready raised for 256 cycles after ``rst_n`` is released, ``cxl_h2d_rsp_ready`` high at all other times, and every output held between clock edges.
- Counters: REQ_COUNT, SNP_COUNT, DROP_COUNT, FLIP_COUNT and ERROR_COUNT against the bench's own counts at the end of each run.

A request still open 5,000 cycles after it was sent fails the run, and a run that reaches its cycle limit fails with ``BENCH FAIL``.

Reference model and directed cases
----------------------------------

``model/cxb_ref.py`` is a transaction-level model of the slice. It takes a directed case (CHI requests, the host's answer to each D2H request, host snoops, forced mesh answers, stray messages and register accesses) and gives the expected CHI and CXL traffic and counter values. It orders events by nominal latencies only, so the cases keep unrelated events far enough apart that the outcome does not depend on the exact cycle.

``model/cxb_cases.py`` defines the cases and writes them to ``tests/cases/NAME.stim`` and ``tests/cases/NAME.exp``, with ``directed.list`` naming them in the order of the ``directed`` run. Each generated file starts with a comment that names the command. The model-check counterexamples ``tests/cases/mc_*.trace`` become cases of the same name: their inputs keep the order and spacing of the trace, and their expected traffic comes from the model.

.. code-block:: sh

   python3 model/cxb_cases.py --write    # regenerate tests/cases
   python3 model/cxb_cases.py --check    # fails if a committed file differs

The bench compares the traffic of each case with its expected file. Events with the same key (a line, a requester and TxnID, a UQID) must come in the order of the file, and a field written as ``x`` is not compared.

Runs
----

The runs are given to the sign-off tool as the plusargs ``+test=workload``, ``+test=read_1us``, ``+test=rst_core +verilator+rand+reset+2``, ``+test=rst_axi``, ``+test=same_line``, ``+test=go_credit``, ``+test=errors``, ``+test=streams`` and ``+test=directed``. The second plusarg of ``rst_core`` makes Verilator start every memory with random contents, so that the power-up sweep of the bias SRAM matters. Cycles and times below are those of the RTL on this machine (Verilator 5.046, one thread).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - figures
     - cycles
     - seconds
   * - ``workload``
     - latency probe, then one slice's sequential lines with ReadShared or ReadUnique and WriteBackFull alternating at one request a cycle, one host snoop a cycle, copy-backs interleaved between two requesters with DataID order shuffled, host round trip 400 cycles
     - ``req_latency_cycles``, ``snp_latency_cycles``, ``req_rate``, ``snp_rate``, ``d2h_gbps``, ``h2d_gbps``
     - 7,600
     - 3.7
   * - ``read_1us``
     - reads alone at up to one a cycle against a host round trip of 1,000 cycles
     - ``read_1us_gbps``
     - 5,800
     - 2.3
   * - ``rst_core``
     - request and bias write waiting through the power-up sweep, ``rst_n`` alone in mid-traffic with an AXI4-Lite write in flight (answered SLVERR), a request and a bias write waiting through that reset and its sweep, bias cleared, device-memory requests, inbound link cycled by the mesh with new ``CREDITS``, full traffic again
     -
     - 8,400
     - 2.6
   * - ``rst_axi``
     - ``axi_rst_n`` alone during a write and during a read, and while idle, each followed at once by an access, with core traffic running
     -
     - 3,000
     - 1.0
   * - ``same_line``
     - request pairs 0 to 3 cycles apart, request and snoop at offsets -3 to +3, 20 requesters on one line, 20 requesters passing one line along, 17 requests to one full set, crowded random traffic with stores on both sides, D2H ready low a quarter of the time
     -
     - 7,800
     - 2.2
   * - ``go_credit``
     - TXRSP and TXDAT credits withheld, every GO followed by a snoop to its line 1 to 3 cycles later, snoops between DirtyEvict and GO_WritePull
     -
     - 5,200
     - 1.9
   * - ``errors``
     - data before GO, GO-Err with data first, goerr, poisoned host data, chunk 1 before chunk 0, poisoned copy-back and snoop data, unknown request opcodes, unmapped AXI4-Lite accesses, stray H2D messages, D2H ready low 30% of the time
     -
     - 2,400
     - 0.9
   * - ``streams``
     - random sets, a stride that keeps one tag bank, and random requests beside a one-bank snoop stream, each with requests and snoops together. One request in four is a read, one a writeback and two are evictions, so that neither data channel limits the rate
     - ``random_req_rate``, ``random_snp_rate``, ``strided_req_rate``, ``strided_snp_rate``, ``mixed_req_rate``, ``mixed_snp_rate``
     - 5,700
     - 2.9
   * - ``directed``
     - every case in ``tests/cases/directed.list``: register reset values and fields, every row of the translation and snoop tables, device memory and bias, errors and strays, the same-line races, and the model-check counterexamples
     -
     - 18,100
     - 4.1

All nine take 22 to 27 s together, depending on the load of the machine.

The specification's limits for the figures are 1.0 request and 1.0 snoop a cycle, 32 GB/s for ``d2h_gbps``, ``h2d_gbps`` and ``read_1us_gbps``, and 6 cycles for each latency. The GB/s figures are bytes moved at the port over the steady window divided by its length in ns. Latency is measured on isolated requests and snoops, as the interface note defines it. The ``streams`` run fails below 0.80 a cycle for random sets and below 0.40 for the one-bank streams, which only catches starvation.

Results
-------

With the RTL as it stood when this note was written, seven runs pass and two fail:

- ``rst_core`` fails. In its last phase about 24 of 400 writebacks get GO_WritePull but never CompDBIDResp, and DROP_COUNT counts those GO_WritePulls as dropped. Every one seen was in way 3 of its set.
- ``streams`` fails its floor for random sets (0.663 requests and 0.780 snoops a cycle against 0.80).

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - ``req_rate``
     - 0.420
     - at least 1.0
   * - ``snp_rate``
     - 0.789
     - at least 1.0
   * - ``d2h_gbps``
     - 16.67
     - at least 32
   * - ``h2d_gbps``
     - 12.23
     - at least 32
   * - ``req_latency_cycles``
     - 5
     - at most 6
   * - ``snp_latency_cycles``
     - 5
     - at most 6
   * - ``read_1us_gbps``
     - 16.21
     - at least 32

The data rates are held back by the H2D data channel, which takes about one beat every two cycles while the host has beats waiting. The bench does not fail on a figure. The sign-off tool compares the figures with the specification's limits.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - run or check that fails without the fix
   * - R1
     - ``workload`` and ``read_1us`` on one slice's lines: with the old set index only 128 entries and one bank exist, so the rates fall far below their limits. The CQID check (bits 8:2 equal the set index) fails at once.
   * - R2
     - ``same_line`` and the ``same_line`` and ``mc_request_snoop_pair`` cases: a second D2H request for a line before the earlier entry retires, or a request sent to the host while a snoop holds its line, fails the run.
   * - R3
     - ``go_credit`` and the ``races`` and ``mc_go_then_snoop`` cases: a snoop that reaches the mesh after GO and before CompAck fails the hold check, and the requester then installs a line the host has taken back, which fails the ownership check.
   * - R4
     - ``races`` and ``mc_snoop_before_pull`` cases, ``go_credit``: an early CompDBIDResp turns RspIFwdM with data into RspIHitI, and the host's stale-memory check fails. ``workload`` needs the full D2H rate with 128 slots.
   * - R5
     - ``errors`` and the ``errors`` and ``mc_data_before_go`` cases: CompData before the GO, or with the state of the data instead of the GO, fails the CompData check.
   * - R6
     - ``rst_core``: credit overflow and lost-credit checks after the core reset, drained traffic afterwards, and the watchdog if TXDAT never sends again.
   * - R7
     - ``same_line`` (20 requesters on one line, 17 on one full set) and the ``mc_replay_full`` case: a deadlock leaves requests open and trips the watchdog.
   * - R8
     - ``rst_core`` with random SRAM contents at power-up: the device-memory requests after the sweep and the read-back of the bias word written in the first accepted cycle.
   * - R9
     - ``streams`` (one-bank snoop stream beside random requests) and ``workload``: starved row writes stop requests, which fails the rate floors and the watchdog.
   * - R10
     - ``read_1us`` (``read_1us_gbps`` at least 32) and ``workload`` with its 400-cycle host round trip.

What is not checked
-------------------

- Cycle-exact timing beyond the latency figures. Outcomes whose order the note leaves free are accepted either way.
- Scan, ``test_mode`` and the ``shift`` mode.
- Data of a ReadOnce against later stores, and data of lines whose transactions a core reset abandoned.
- The occupancy fields of ``STATUS`` while busy, and REPLAY_COUNT, STALL_COUNT and CTX_STALL_COUNT, which are only printed.
- Mesh links that deactivate while requests are outstanding, and a mesh that grants more than 12 credits on a channel.
- Two device-memory requests to one granule in flight at once.
