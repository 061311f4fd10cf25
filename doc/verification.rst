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
- The requesters obey the mesh rule for reads of one line. Every request of every run and case passes through one function of the mesh model, which fails the run with ``bench error`` when a ReadShared, ReadUnique or ReadOnce breaks the rule.
- The host sends a GO no later than its data in the full-rate runs, never sends a GO for a line while its own snoop to that line is open, takes the pulled data before it completes a snoop of that line, and answers a read of a line only after the pulled copy-back of that line has arrived.
- At a core reset the host abandons its transactions, but the GOs, GO_WritePulls and data that it had yet to send for them still reach the slice at their original times, once its ready signals rise. All of them arrive inside the quiet period, because no host round trip in the bench is longer than 1,000 cycles.
- The host answers every line of a bias flip with a GO after its round trip (GO-E unless a run or case says otherwise).

Every response is compared when it arrives:

- D2H request: opcode by the translation table, address, CQID bits 11:9 zero and bits 8:2 equal to the set index, CQID not in use, and at most one entry per line between its D2H request and its retire. A request that reached RXREQ in or after the cycle in which a snoop of its line was accepted must not reach D2H before the mesh answered that snoop, when the snoop went out in the uncontended 5 cycles.
- CompData, Comp and CompDBIDResp: target, TxnID, SrcID and HomeNID, Resp, RespErr, Poison of each beat, DataID, data, one DBID for both beats, DBID not in use, and no response before the host has answered.
- TXSNP: opcode by the snoop table, address, TgtID ``SNP_TARGET``, SrcID, RetToSrc, TxnID not in use, and no snoop to the mesh between a recorded GO and its CompAck.
- D2H response and data: opcode by the snoop-answer table, UQID, chunk, bogus, poison (the OR of the CHI Poison bits) and data.
- Coherence: at most one requester holds a line unique, the host directory covers every copy in the device, every copy holds the latest value written anywhere, and the host never serves stale memory.
- Links and credits: no flit without a credit, no credit outside RUN, no more inbound credits held than ``CREDITS`` allows, and at the end of every run, once the traffic has drained, every credit count back at its value after link activation. The mesh must then hold ``CREDITS`` on each inbound channel. The slice must hold every TXSNP, TXRSP and TXDAT credit that the mesh has granted, which the bench measures one channel at a time: the mesh stops granting, the bench offers two flits of work more than the credits granted (snoops to idle lines, ReadOnce, requests with an unknown opcode), and exactly as many flits as credits must come out. The slice has no outbound request channel.
- Resets: no credit granted, no link activated, no valid and no ready raised at any port of a domain while it is in reset, judged just before every rising edge from time 0, so that a flop that powers up set counts until an edge under reset has cleared it. The AXI4-Lite readies count for both domains. The CHI and CXL valid, ready, flitv, lcrdv and link activation outputs are judged from the cycle in which ``rst_n`` falls, once a quarter period after the fall and then before every edge, in both modes, because their reset gates act without a clock edge. A core reset lowers the AXI4-Lite readies through their flops, so they are not judged in the first 4 cycles after it, and the AXI4-Lite outputs are not judged in the first 6 cycles after an ``axi_rst_n`` asserted in mid-run. The core counts as in reset until 256 cycles after ``rst_n`` is released. Further, ``cxl_h2d_rsp_ready`` high at all other times, no D2H request during the 2,048-cycle quiet period that follows the sweep, ``STATUS`` bit 2 set in the quiet period and clear after it, and every output held between clock edges.
- Bias flips: a RdOwnNoData that no CHI request is waiting for is a line of the flip sequencer. It must belong to a granule that had a host-bias device read since the last flip started, lie in this slice, come once per flip, and hold no line or CQID that another entry holds. A flip ends with its 8,192th GO, also after a GO-I or GO-Err, and no other flip may start before that. The bench sets the granule's bias bit at that GO when no line failed, and expects device bias only for requests that arrive after that. ``STATUS`` bit 1 must be set while the bench sees a flip running and clear once it has ended.
- Flip duration: a flip must end within 8,192 cycles, one host round trip and 64 cycles of its start, plus 9 cycles for each CHI request that arrives while it runs. The start is taken as the earlier of the starting read's D2H request and the first sequencer line, both of which follow the read's allocation. The watchdog fails the run when a flip passes this bound.
- Counters: REQ_COUNT, SNP_COUNT, DROP_COUNT, FLIP_COUNT and ERROR_COUNT against the bench's own counts at the end of each run.

A request or snoop still open 5,000 cycles after it was sent fails the run, a snoop of a directed case that carries a time-out fails when it has not reached the mesh within that time, a request that carries one fails when it has not completed within that time after it was sent, and a run that reaches its cycle limit fails with ``BENCH FAIL``.

Reference model and directed cases
----------------------------------

``model/cxb_ref.py`` is a transaction-level model of the slice. It takes a directed case (CHI requests, the host's answer to each D2H request, host snoops, forced mesh answers, stray messages and register accesses) and gives the expected CHI and CXL traffic and counter values. It orders events by nominal latencies only, so the cases keep unrelated events far enough apart that the outcome does not depend on the exact cycle. A new request waits behind every waiting request of its line, as in stage 2 of the slice, so that two requests to one line keep their arrival order in the model when the first is replayed just as the line becomes free.

The model follows the bias flip sequencer. A host-bias device read that finds the sequencer idle starts a flip of its granule, whose 8,192 lines go through the same-line rules one a cycle, retire at their GO and set the bias bit after the last one. A GO-I or GO-Err for any line fails the flip. The interface expects no GO-I for a flip line, but the slice fails the flip on one as on GO-Err, and the bench sends both. It still sends every line and ends with its last GO, and then leaves the bias bit and FLIP_COUNT as they were. Because the order across lines is free, the expected file gives a flip as one line (``d2h_flip``, the first line and the count), which the bench expands into one expected D2H request per line. A case sets the host's answer for the lines of a flip (``flipanswer``). A ``flipwait`` command holds the case until the bench has seen the flip finish, and ``flipnear`` holds it until the flip lacks at most a given number of GOs. Both move every later command by the wait, so a case does not depend on how long the flip takes. The model checks that its own flip has finished at a ``flipwait`` and is still running at a ``flipnear``. The model gives ``STATUS`` bit 1 as set while its flip runs, and compares the occupancy fields only while no flip runs. A device store (``store``) gives a requester's dirty value for a later copy-back. A ``copyback`` command sets the mesh's wait from a CompDBIDResp to its copy-back from a given time on. The model ignores it, because it moves nothing that the expected file compares. It ignores two more commands for the same reason. A ``credits`` command sets how many TXSNP, TXRSP or TXDAT credits the mesh keeps out, granted or in flight, and how many cycles after each flit it returns one. A case that lowers the count first sends enough work to use up the credits that the slice already holds. A ``compack`` command makes the requesters send CompAck a given number of cycles after the first or the last CompData beat. A read whose CompAck goes before its last beat retires in the bench with that beat. A ReadOnce retires in the bench with its last beat in every case, and one with ExpCompAck 1 is finished when its CompAck goes. Both settings, like ``hold`` and ``copyback``, return to the run's values at the end of the case.

The model gives the 128 data-buffer slots to GO_WritePulls only, so a case that runs the slots out sends no snoops or reads with CompAck while it does. A pull that finds no free slot waits for a copy-back to free one, however many pulls wait, and the waiting pulls take freed slots lowest entry first. No pull is dropped, so the expected DROP_COUNT of a case is the number of its stray messages.

``model/cxb_cases.py`` defines the cases and writes them to ``tests/cases/NAME.stim`` and ``tests/cases/NAME.exp``, with ``directed.list`` and ``flips.list`` naming them in the order of the ``directed`` and ``flips`` runs. Each generated file starts with a comment that names the command. The model-check counterexamples ``tests/cases/mc_*.trace`` become cases of the same name: their inputs keep the order and spacing of the trace, and their expected traffic comes from the model.

.. code-block:: sh

   python3 model/cxb_cases.py --write    # regenerate tests/cases
   python3 model/cxb_cases.py --check    # fails if a committed file differs

The bench compares the traffic of each case with its expected file. Events with the same key (a line, a requester and TxnID, a UQID) must come in the order of the file, and a field written as ``x`` is not compared.

Runs
----

The runs are given to the sign-off tool as the plusargs ``+test=workload``, ``+test=coherent``, ``+test=rst_core +verilator+rand+reset+2``, the same with ``+test_mode +verilator+seed+8``, ``+test=rst_axi +verilator+rand+reset+2``, the same with ``+verilator+seed+8``, ``+test=same_line``, ``+test=go_credit``, ``+test=errors``, ``+test=streams``, ``+test=directed`` and ``+test=flips``, twelve runs in all, which is as many as the sign-off tool takes. Every run starts with the power-up sweep and the quiet period, about 2,300 cycles in which no request is admitted. The plusarg ``+verilator+rand+reset+2`` of ``rst_core`` and ``rst_axi`` makes Verilator start every flop and memory with random contents, so that the power-up sweep of the bias SRAM and the outputs before the first clock edges matter, and ``+verilator+seed+N`` picks the contents (seed 1 unless a run names another). The seed also changes the bench's own random choices. Which contents a seed gives depends on the order of every variable in the build, so the same seed gives other contents after a change of the bench or the RTL. The plusarg ``+test_mode`` holds ``test_mode`` at 1 and ``scan_en`` at 0 for the whole run. This is the capture mode, with the clocks running as in function and ``rst_n`` reaching every reset gate directly through the bypass of its synchronizer, so the core leaves reset 2 cycles earlier after each release. Cycles and times below are those of the RTL on this machine (Verilator 5.046, one thread).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - figures
     - cycles
     - seconds
   * - ``workload``
     - latency probe, then the full-rate workload of the specification: one slice's sequential lines with reads that send no CompAck (ReadOnce and ReadShared with ExpCompAck 0 in turn) and WriteBackFull alternating at one request a cycle, one host snoop a cycle to lines that no requester holds, copy-backs interleaved between two requesters with DataID order shuffled, host round trip 400 cycles. It prints the transfers of each channel a cycle over the steady window, the cycles in which a CXL valid waited for its ready, and the mean and largest wait from the port to the D2H request and from the D2H request to the retire, for reads and for writebacks
     - ``req_latency_cycles``, ``snp_latency_cycles``, ``req_rate``, ``snp_rate``, ``d2h_gbps``, ``h2d_gbps``
     - 8,200
     - 1.9
   * - ``coherent``
     - the same traffic without the latency probe, with ReadShared and ReadUnique that send CompAck in place of the reads, so that RXRSP carries a CompAck for every read and a response for every snoop. Then reads alone at up to one a cycle against a host round trip of 1,000 cycles
     - ``coherent_req_rate``, ``coherent_snp_rate``, ``coherent_d2h_gbps``, ``coherent_h2d_gbps``, ``read_1us_gbps``
     - 11,600
     - 3.9
   * - ``rst_core``
     - on seed 1 of the random start in function, and on seed 8 in capture mode (``+test_mode``): request and bias write waiting through the power-up sweep and quiet period, two device-memory reads after it whose Comp UC must come and whose flip must start (the core reset below abandons that flip), ``rst_n`` alone in mid-traffic with an AXI4-Lite write in flight (answered SLVERR), a request and a bias write waiting through that reset, bias cleared, then device-memory requests whose flip the host fails with GO-I. During the failed flip TXRSP is held behind an Evict while 100 reads' CompAcks are held back, so failed lines of set 127 wait beside an Evict of set 126, which must still get Comp with Resp I and RespErr OK, and ``STATUS`` must show the flip. A second ``rst_n`` pulse then ends the failed flip while its lines are still in the respond states (the ``failed_flip`` case of ``directed`` follows a failed flip to its last line). After that the mesh cycles the inbound link with new ``CREDITS``, full traffic runs again, reads hold three ways of set 41 and an Evict the fourth, a second Evict takes that way while the way-3 read is still in the window (``WRITE_AGE`` 15, a snoop stream on bank 1), and a later ReadOnce of the way-3 line must wait for the read to retire. Last come the late host answers: four reads take all four ways of set 77 and 56 ReadShared are outstanding in sets 0 to 55, all against a 1 us round trip, ``rst_n`` is pulsed, four new reads to the set wait through the quiet period and must take CQIDs of the old reads whatever ways the slice picks, the 60 old GOs and 120 data beats arrive back to back in the quiet period and each must be dropped and counted in DROP_COUNT, and a snoop sent in the quiet period completes in it. ``STATUS`` bits 1 and 2 are read in every quiet period
     -
     - 14,800
     - 3.1 and 3.1
   * - ``rst_axi``
     - on seeds 1 and 8 of the random start: ``axi_rst_n`` alone during a write and during a read, and while idle, each followed at once by an access, with core traffic running, then bias writes with W up to five ``axi_clk`` cycles ahead of AW (after a read, after a write, first after a reset), each read back with the word of the access before it
     -
     - 4,400
     - 0.9 and 0.9
   * - ``same_line``
     - request pairs 0 to 3 cycles apart, request and snoop at offsets -3 to +3, 20 requesters on one line, 20 requesters passing one line along, 17 requests to one full set, crowded random traffic with stores on both sides, D2H ready low a quarter of the time, then 24 same-line pairs in consecutive cycles (WriteBackFull or Evict then ReadUnique, ReadUnique then ReadOnce), half with a snoop to the line 2 to 5 cycles later, among request and snoop streams on bank 0 with ``WRITE_AGE`` 15 that keep the window full, ``STATUS`` window occupancy sampled throughout
     -
     - 11,100
     - 2.1
   * - ``go_credit``
     - TXRSP and TXDAT credits withheld, every GO followed by a snoop to its line 1 to 3 cycles later, snoops between DirtyEvict and GO_WritePull, then 240 writebacks at one every two cycles while TXRSP credits are held for 330 cycles, so that more than 128 GO_WritePulls wait for a CompDBIDResp, DROP_COUNT zero. Then, with TXRSP credits held, 112 pulls leave exactly 16 slots free and a ReadOnce must get no CompData, eight writebacks that lose their line to a SnpInv take the lowest slots and must reach the host with ``bogus`` set, and a read whose GO leads its data by 600 cycles must send CompData within 40 cycles of its data. Last, snoops to idle lines that the mesh answers late fill the low snoop trackers, so snoops held for a CompAck take each of the 32 trackers in turn (read back from the TXSNP TxnID), and each must reach the mesh within 200 cycles
     -
     - 11,700
     - 2.5
   * - ``errors``
     - data before GO, GO-Err with data first, goerr, poisoned host data, chunk 1 before chunk 0, poisoned copy-back and snoop data, unknown request opcodes, unmapped AXI4-Lite accesses, stray H2D messages, D2H ready low 30% of the time
     -
     - 4,100
     - 0.9
   * - ``streams``
     - random sets, a stride that keeps one tag bank, and random requests beside a one-bank snoop stream, each with requests and snoops together. One request in four is a read, one a writeback and two are evictions, so that neither data channel limits the rate
     - ``random_req_rate``, ``random_snp_rate``, ``strided_req_rate``, ``strided_snp_rate``, ``mixed_req_rate``, ``mixed_snp_rate``
     - 7,600
     - 2.1
   * - ``directed``
     - every case in ``tests/cases/directed.list``: register reset values and fields, every row of the translation and snoop tables, errors and strays, the same-line races, a writeback followed at once by another requester's ReadUnique, a snoop to a line whose stale tag stays in the snoop copy, four reads filling one set in consecutive cycles each followed by a snoop that must wait for its CompAck (``held_after_row_rewrite``), requests 0 to 4 cycles after a snoop of their line (``snoop_then_request``), the staged-write cases (``staged_output``, ``staged_row_write``, ``staged_context``, ``staged_uqid``, ``staged_replay``, see their section), a burst that fills the window up to entry 9 with lines that have address bit 26 set, after which a ReadUnique of a line with that bit clear takes way 3 and a later allocation in its set gathers way 3 from the window, so a ReadOnce of that line must still wait for it (``window_tag``), Evicts whose Comps queue while the mesh grants one TXRSP credit every 250 cycles, where the four of set 48, whose GOs come first, must not wait for the end of the hold (``comp_backlog``), the model-check counterexamples, and last a flip that the host fails with a GO-Err for its eighth line and a GO-I for a later one among GO-E answers (``failed_flip``). While that flip runs after both failures, ``STATUS`` must show it in progress, a ReadUnique of its granule and a ReadOnce of another host-bias granule must go to the host as RdOwnNoData and get Comp UC without starting a flip, and every one of the 8,192 lines must still reach the host. After it the bias word must read unchanged, FLIP_COUNT 0 and ERROR_COUNT 1. Then comes ``pull_wait``. With TXRSP credits held, 128 WriteBackFull in every set take every data-buffer slot and 8 more wait for one, and then 24 WriteBackFull to way 1 of sets 8 to 31 get their GO_WritePulls one a cycle. DROP_COUNT must read 0 and every writeback must get CompDBIDResp once the hold ends. After the hold, reads, a writeback, an Evict and a snoop in the sets of those writebacks must complete. Last come the cases of the port rules on snoops, CompAck and error counts (``held_snoop_release``, ``stray_snoop_answers``, ``errors_together``, ``early_compack``, ``readonce_compack``, ``snoop_data_wait``, see their section)
     -
     - 39,900
     - 7.0
   * - ``flips``
     - every case in ``tests/cases/flips.list``: one flip of a granule that the host holds a line of and gives up late, reads of that line and of other lines of the granule during the flip, a read of another host-bias granule while the sequencer is busy, register-set device bias, writeback and eviction to device memory, ``STATUS`` bit 1 during and after the flip, register writes into the flip's bias word from 64 GOs before its end, reads of the granule after the flip, FLIP_COUNT
     -
     - 12,000
     - 2.5

The cycles and seconds are those of the sign-off bench check on the RTL of commit 22e7b1a with the ``failed_flip`` case in ``directed``, which starts four runs at a time on a shared machine (load average about 20), so the seconds move by a third from one check to the next. The twelve runs took 30.2 s together. Where a run has two seeds, both are given. ``rst_core`` no longer waits for the flip that its power-up reads start, and it ends its failed flip with a core reset instead of waiting 7,500 cycles for its last line. That saved 13,500 cycles a run and made room for its second seed and for ``failed_flip``. The plusarg ``+error_limit=N`` sets the number of failed checks after which a run stops.

The ``failed_flip`` case adds about 9,000 cycles and 3.8 s to ``directed``, because a flip takes 8,192 lines whether it fails or not. On commit 1368a46 (the RTL of commit 22e7b1a) lock, design and bench passed with 14 of 14 items and the figures of that RTL, and the ``directed`` row above gives that run. The ten runs took 44 s in all on a machine at a load average of about 20, and the sign-off tool noted that this is over the 40 s that keeps gate-level simulation and mutants fast.

The ``directed`` row is that of the sign-off check of commit a1d1f65, in which the twelve runs took 31.7 s together by Verilator's wall time. The staged-write cases add 6,900 cycles to ``directed``. Their first version added 9,800 cycles, and in its check, with four more simulations of ours beside it, the runs took 47.9 s and the sign-off tool noted the 40 s limit. The cases were then cut to the offsets around each bypass cycle.

The ``pull_wait`` case, then named ``pull_drop`` and expecting the drop, added 4,480 cycles to ``directed``, which took 37,486 cycles on the RTL of commit cfdd337 against 33,006 without the case. The twelve runs took 29.3 s together with the case and 29.7 s without it, both at a load average of about 20, so the difference is within the spread of the machine.

The ``window_tag`` case adds 804 cycles to ``directed``, which takes 45,184 cycles on the RTL of commit 69d85ac against 44,380 without the case.

The ``comp_backlog`` case adds 5,850 cycles to ``directed``, which takes 51,034 cycles on the same RTL, so the cycle limit of the run is 60,000 (50,000 before).

With the cases of the port rules, ``directed`` takes 55,590 cycles on the RTL of commit 399da68 merged with that of commit b5cb279, against 51,034 on the RTL of commit 238615c without them, so the cycle limit of the run is 70,000. In that sign-off check the twelve runs took 21.9 s together by Verilator's wall time at a load average of about 4, ``directed`` 6.8 s and each ``rst_core`` run 1.7 to 1.9 s, with 14,650 and 14,622 cycles.

The ``readonce_compack`` case adds 2,886 cycles to ``directed``, which takes 58,476 cycles on the RTL of commit 5c5b018 with the bench of commit 6b098ee. In that sign-off check the twelve runs took 24.2 s together by Verilator's wall time at a load average of about 5, and ``directed`` took 6.9 s. Every other run kept its cycle count.

The ``snoop_data_wait`` case adds 2,342 cycles to ``directed``, which takes 60,818 cycles on the RTL of commit 2ab3918. In that sign-off check (``signoff run --only lock,design,bench -j 4``) design passed 14 of 14 items and bench 16 of 16, the twelve runs took 26.3 s together by Verilator's wall time at a load average of about 5, and ``directed`` took 8.0 s. Every other run kept its cycle count. The same check of that commit without the case gave 23.8 s and 7.7 s. Played alone as the only line of the case list, ``directed`` takes 4,974 cycles and 0.67 s, against 2,630 cycles and 0.29 s with an empty list.


Played against the expected file of the earlier model, which ended a failed flip at its first failing GO, the same case fails on that bench. ``STATUS`` reads 0x303 during the flip where the file expects 0x1, an idle slice with no flip, and the 8,192 lines of the second flip that the earlier model starts never come.

The specification's limits for the figures are 1.0 request and 1.0 snoop a cycle, 32 GB/s for ``d2h_gbps``, ``h2d_gbps`` and ``read_1us_gbps``, and 6 cycles for each latency. The GB/s figures are bytes moved at the port over the steady window divided by its length in ns. Latency is measured on isolated requests and snoops, as the interface note defines it. The ``streams`` run fails below 0.80 a cycle for random sets and below 0.40 for the one-bank streams, which only catches starvation.

Results
-------

On the RTL of commit c20d8f0, which writes the staged entries and qualifies every handshake output with its reset synchronizer, and the bench of commit a1d1f65, ``signoff run --only lock,design,bench`` gives 16 of 16 bench items. Every run passes, the four random-start runs included.

With the bench of commit 6b7dd74 the same RTL gave 12 of 16 items. The four random-start runs failed the reset check in cycle 0 as on commit 22e7b1a, for example:

.. code-block:: text

   CHECK FAIL cycle 0: offered or accepted while its domain is in reset: chi_rxreq_lcrdv chi_txsnp_flitv cxl_h2d_req_ready cxl_h2d_rsp_ready cxl_h2d_data_ready
   CHECK FAIL cycle 0: offered or accepted while its domain is in reset: chi_rxdat_lcrdv chi_rx_linkactiveack chi_txdat_flitv cxl_d2h_req_valid s_axi_aw_ready s_axi_b_valid

The first line is ``rst_core`` on seed 1, the second on seed 8, and ``rst_axi`` gave the same two. That bench held ``rst_n`` and ``axi_rst_n`` low from time 0. A synchronizer is set by the falling edge of its reset, and a reset that is low from time 0 has no falling edge in simulation, so the synchronizer flops kept their random start until the first clock edge and the qualification could not act. The bench now starts both resets high and lowers them at time 0, which gives the edge that the hardware does not need. The check still fails the RTL of commit 22e7b1a, which has no qualification. In a local build with the new bench, ``rst_core`` and ``rst_axi`` on seeds 1 and 8 fail in cycle 0, seed 1 with:

.. code-block:: text

   CHECK FAIL cycle 0: offered or accepted while its domain is in reset: chi_rxrsp_lcrdv chi_rxdat_lcrdv chi_txrsp_flitv chi_txdat_flitv cxl_d2h_req_valid cxl_h2d_req_ready s_axi_aw_ready s_axi_w_ready

On the RTL of commit c20d8f0 the sign-off build of the bench passes ``rst_core`` and ``rst_axi`` on seeds 1 to 16, run by hand.

On the RTL of commit 22e7b1a with the bench before commit a1d1f65, ``signoff run --only lock,design,bench`` gives 12 of 16 bench items. The eight runs without random starts pass. The four ``rst_core`` and ``rst_axi`` runs, on seeds 1 and 8, each fail the reset check once, in cycle 0, and go on to pass every other check. Before the first clock edge every valid, ready, credit and link output shows the random value of its flop, and some keep it until the third rising edge of their clock. A trace of every cycle over seeds 1 to 12 found ``cxl_d2h_rsp_valid`` and ``cxl_d2h_data_valid`` still high in cycle 2 (seed 2), ``chi_rx_linkactiveack`` in cycle 1 (seed 4), and ``s_axi_b_valid`` and ``s_axi_r_valid`` in cycle 4 (seed 11), just before the third ``axi_clk`` edge.

On the RTL of commit cfdd337 with the ``pull_drop`` case, ``signoff run --only lock,design,bench`` gave 12 of 16 bench items, with the four ``rst_core`` and ``rst_axi`` runs failing the reset check in cycle 0 before the staged-write RTL and its bench were merged.


On the RTL of commit 872e6fa, under ``signoff run --only lock,design,bench``, every run passes and the bench gives 14 of 14 items. ``streams`` gives 0.806 requests and 0.828 snoops a cycle for random sets, 0.458 and 0.558 for the stride on one bank, and 0.740 and 0.670 for the mixed phase. The random request rate is only 0.006 above the floor. The ten runs took 41 s together on commit c3c9646 while the machine also ran a placement, which is just over the 40 s that the runs should keep.

Staged writes
-------------

The stage 3 decision of the request path comes too late for the clock gate enables of the entries that it writes. The D2H output queue, the row write queues, the context write queue and the replay queue are therefore written a cycle after the decision from staging flops, and the snoop tracker takes the data-buffer slot of a sent snoop in the same way. A reader that looks at such an entry in the cycle of that write takes the staged value. We drive each of these bypasses from the ports with a directed case of its own. The bench cannot see inside the slice, so each case is timed from the cycle numbers of the specification and swept over a few cycles around the one in which the bypass is used. An error of a cycle in the reasoning then still meets it.

Cycles are counted at the ports, with cycle 0 the one in which the request or snoop is valid at its port. Stage 1, which holds the tag lookup, is cycle 1. A request is decided in stage 3 in cycle 3, its entries are written at the end of cycle 4, and its D2H request is valid in cycle 5.

- ``staged_output``. Every request kind alone, then pairs 1 to 4 cycles apart and five requests in consecutive cycles. An isolated request finds the D2H output queue empty, so its entry is the head in cycle 4 and its D2H request is taken from the staging flops. The bench checks the opcode, address and CQID of every D2H request.
- ``staged_row_write``. Three rounds of eight ReadShared to tag bank 0, 24 cycles apart. The first four of a round are alone, so the lookups of cycle 4 leave the bank free and both row writes are made from the staging flops in that cycle. Each of the next four has SnpInv to idle lines of bank 0 1 to 4 cycles after it. Their lookups hold its snoop copy write past cycle 4, so that write is made from the queue entry. Last, a ReadUnique whose GO comes after 120 cycles must be found in both copies once its window entry has gone. A ReadOnce of its line 60 cycles after it must wait for it, and a SnpData 2 cycles after its GO must wait for the CompAck.
- ``staged_context``. An Evict to an empty set takes way 0, and its Comp reads the context in bank 0 in the fourth cycle after its GO. A ReadShared to another empty set follows 23 to 29 cycles after the Evict. At 26 cycles its stage 3 falls in the cycle of that read. No read was made in the cycle before, so the allocator does not steer away from bank 0, the ReadShared also takes way 0, and its context write is queued behind the read. In the next cycle the queue head is written into the context SRAM from the staging flops. The CompData of the ReadShared must carry its requester and TxnID.
- ``staged_uqid``. 127 writebacks take every data-buffer slot that the response side can get with their GO_WritePull (the snoop side keeps one slot picked), and the mesh delays their copy-backs, so the work stage stays idle. Six of them free their slots 80 cycles apart. A later writeback then waits for a slot, and its UQID is written through the context write queue in the fourth cycle after its GO_WritePull. When the freed slot is there by the fifth cycle, the waiting pull reads its context in that cycle, and the read is forwarded from the staging flops. Six waiting writebacks are sent so that their GO_WritePull comes 7 to 2 cycles before their slot, and three of them meet the forward. Every copy-back must reach the host with the UQID of its GO_WritePull.
- ``staged_replay``, in three parts, one for each reader of the replay queue. First, a ReadUnique with a SnpInv of its line 0 to 4 cycles later. A snoop 1 or 2 cycles after the request is in snoop stage 1 or 2 when the request is decided, so the request is sent back ready, and the next-replay choice takes it again in cycle 4 from the staging flops. Second, a ReadOnce, a ReadUnique of its line 22 to 28 cycles later and another ReadOnce 2 cycles after the ReadUnique. The host answers the first ReadOnce 20 cycles after its D2H request, and it retires in cycle 29, three cycles after its last H2D data beat. A ReadUnique 25 cycles after it is decided in cycle 28 and put into the replay queue to wait for the ReadOnce. The retire in cycle 29 must wake it through the staged wait fields, and the second ReadOnce, in stage 2 in cycle 29, must stay behind its staged line. The D2H requests of the line must come in arrival order. Third, a ReadUnique 9 to 13 cycles after a SnpInv of its line, which must wake when the snoop's tracker retires.

The snoop tracker's bypass is not driven, because no legal stimulus reaches it. The slot of a snoop sent in cycle N, from stage 3 or from the hold queue, is written at the end of N+1. The snoop leaves through the TXSNP output flop, so it is at the port in N+1 at the earliest (in N+2 from stage 3, cycle 5 of the snoop). A mesh answers only a snoop that it has received, so its response reaches the RXRSP or RXDAT port in N+2 at the earliest, and the slice reads the tracker at least a cycle after the port. A read in N+1 would need a response that names the tracker's TxnID before the snoop has left the slice.

We checked the reach and the strength of the cases in local builds that are not committed. An instrumented copy of the RTL counts the cycles in which each bypass is used, over each case alone and over the twelve runs.

.. list-table::
   :header-rows: 1

   * - bypass
     - case
     - uses in the case
     - other runs that use it
   * - D2H output queue
     - ``staged_output``
     - 21
     - all
   * - row write queues
     - ``staged_row_write``
     - 46
     - all
   * - context SRAM write of the queue head
     - ``staged_context``
     - 1
     - all
   * - context read forward
     - ``staged_uqid``
     - 3
     - none
   * - replay choice
     - ``staged_replay``
     - 6
     - ``coherent``, ``rst_core``, ``rst_axi``, ``same_line``, ``errors``, ``streams``
   * - replay stage 2 compare
     - ``staged_replay``
     - 7
     - ``same_line``
   * - replay wake
     - ``staged_replay``
     - 2
     - ``coherent``, ``rst_core``, ``rst_axi``, ``same_line``, ``errors``, ``streams``
   * - snoop tracker slot
     - none
     - none
     - none

For the strength of the cases we built a copy of the RTL for each unit with its bypass removed, so that every reader takes the entry as it was before the write. The copies are local and not committed. Each was run on its cases alone and on the twelve runs, with the bench of commit a1d1f65. The instrumented copy can also remove one reader at a time, selected by a plusarg. The rows for the context read forward and for the replay compare and wake come from it, and every other reader gave the same first line there as its unit's copy.

.. list-table::
   :header-rows: 1

   * - bypass removed
     - case alone, first failing line
     - twelve runs
   * - D2H output queue
     - ``staged_output``: ``D2H request opcode 00 for line 000000000000, which has no CHI request waiting``
     - all fail, at their first D2H request
   * - row write queues
     - ``staged_row_write``: ``second D2H request for line 00000021fea2 while its earlier entry has not retired``
     - all fail, nine of them with requests still open at the 5,000-cycle deadline
   * - context write queue, SRAM write of the head
     - ``staged_context``: ``CompData to node 00, which is no requester``
     - all fail
   * - context write queue, read forward
     - ``staged_uqid``: ``D2H data for UQID 044, which is neither a snoop nor a GO_WritePull``
     - only ``directed`` fails, in ``staged_uqid``
   * - replay queue, next-replay choice
     - ``staged_replay``: ``D2H request opcode 02 for line 000000222002, which has no CHI request waiting``
     - eight fail. ``workload``, ``go_credit``, ``streams`` and ``flips`` pass
   * - replay queue, stage 2 compare
     - ``staged_replay``: ``line 000000222242: D2H opcode 01 serves a later request before the one that arrived at cycle 3558``
     - only ``directed`` fails, in ``staged_replay``. ``same_line`` uses this reader 71 times and passes
   * - replay queue, wake
     - ``staged_replay``: ``traffic did not drain: 2 requests, 0 snoops and 0 sequencer lines open``, then ``missing event: d2h_req 00000022223a 02``
     - ``same_line``, ``errors`` and ``directed`` fail, the first two with requests still open at the deadline
   * - snoop tracker slot
     - all five cases pass
     - all pass

The copy without the context bypass fails ``staged_uqid`` first at its SRAM head write (``TXRSP to node 00, which is no requester``), which is why the forward reader was also tried alone. In the row copy a write made in the cycle after the push takes the row address, row and window index that its queue entry held four pushes before. The new row is then lost, while the window is told that the older row is done, so a line can leave the window before its row is in the table. In ``staged_row_write`` the ReadOnce of the last part then misses the ReadUnique that holds its line. The snoop tracker copy passing everything agrees with the reasoning above that no legal stimulus reaches that bypass.

Cases of the port rules
-----------------------

Seven directed cases and the last part of ``rst_core`` drive rules of the interface specification that the other runs meet only in part: every accepted snoop reaches the snoop target and is answered, every snoop gets one D2H response with its UQID, built from its own answer, and its TxnID is not used for another snoop until that answer has been taken, a stray SnpResp or SnpRespData is dropped and counted, every GO_WritePull gets its CompDBIDResp, every dropped transfer and every error is counted once, a requester may send CompAck once the first CompData beat has arrived, and the slot that a ReadOnce with ExpCompAck names in its DBID is free again after the CompAck. As in the staged-write cases, the timing that matters is swept over a few values, so that a cycle more or less in the slice still meets it.

- ``held_snoop_release``. The mesh keeps one TXSNP credit out and returns it 8 cycles after each snoop, so the TXSNP output queue stays full while snoops arrive. Twelve SnpCur to idle lines first use up the credits that the slice holds. In each of four rounds a ReadShared with ExpCompAck gets GO-E, a SnpInv of its line follows 8 cycles after the GO and is held for the CompAck, and from 40 cycles after the read 16 SnpCur to idle lines arrive one every two cycles. The CompAck goes 6, 10, 14 or 18 cycles after the last CompData beat, so the held snoop is released while the stream is being admitted. Every snoop must reach the mesh, each SnpCur of a round within 400 cycles, and must get its D2H response.
- ``stray_snoop_answers``. Two rounds. TXSNP grants stop for 500 cycles, twelve SnpCur to idle lines use up the credits, and a SnpInv then waits in the slice. From 40 cycles later the mesh sends strays, in the first round SnpRespData with TxnID 32, 37 and so on to 127 (bit 7 set on every other one) and then 0 to 31, in the second SnpResp with TxnID 32, 39 and so on to 253 and then 0 to 31. The waiting snoop must get no D2H response before it has gone out on TXSNP, and its own answer must complete it once grants resume. Every stray counts in DROP_COUNT, each SnpRespData once for each beat, 168 in all.
- ``pull_wait``, as in the ``directed`` row, keeps 160 GO_WritePulls waiting behind held TXRSP credits. DROP_COUNT must read 0 and every writeback must complete.
- ``errors_together``. 40 ReadShared without CompAck, one a cycle, get GO-Err 30 cycles after their D2H requests, with their data queued 4 cycles ahead of the GO and ``goerr`` on both beats of every other read. 40 requests with the unknown opcode 0x02 arrive one a cycle from 36 cycles after the first read. GO-Errs, ``goerr`` beats and NDERR answers then come in the same cycles for about 40 cycles, and ERROR_COUNT must read 120.
- ``early_compack``. The mesh keeps one TXDAT credit out and returns it 2 cycles after each flit, so the second CompData beat of a read waits for the credit of the first. A ReadOnce first uses up the two credits that the slice holds. For each CompAck delay of 0 to 3 cycles after the first CompData beat, a ReadShared and a ReadUnique with ExpCompAck get GO-E, 100 cycles apart, and 60 cycles after each read a ReadOnce of its line comes from another requester. The ReadOnce must reach D2H and get its CompData, so the read must have retired.
- ``readonce_compack``. The TXDAT credits are kept and returned as in ``early_compack``. For each CompAck delay of 0 to 4 cycles after the first CompData beat, four ReadOnce with ExpCompAck 1 to host memory come 60 cycles apart, each on a line of its own. TXRSP grants then stop, two requests with unknown opcodes use up the two TXRSP credits that the slice holds, and 111 WriteBackFull in sets 0 to 110 come one every two cycles. Their GO_WritePulls hold 111 slots while no CompDBIDResp can leave, which leaves 17 free if every CompAck has freed its slot. A ReadOnce 100 cycles after the last writeback must then get both CompData beats within 150 cycles of its request, because read data is taken while more than 16 slots are free. One slot kept after its CompAck leaves 16 and holds the data until the hold ends, 378 cycles after the request.
- ``snoop_data_wait``. The TXDAT credits are kept and returned as in ``early_compack``, so the CompData beats of the reads leave 5 cycles apart on this RTL, and the requesters send CompAck 0 or 1 cycles after the first beat. In each of eight rounds, eight ReadShared with ExpCompAck to host memory come one a cycle and get GO-E, and from 8, 12, 16 or 20 cycles after the first read a train of 120 SnpInv to idle lines arrives, one a cycle. The mesh answers them in a fixed pattern, SnpResp twice and then SnpRespData with Resp I_PD in the first four rounds, and SnpResp, SnpResp, SnpResp, SnpRespData, SnpResp, SnpResp, SnpRespData in the last four. The mesh sends one RSP flit a cycle, so while the train runs a CompAck waits for the cycle of a data answer, and the reads, 10 cycles apart, step across the pattern. Some CompAcks then meet the last CompData beat of their read, and a SnpResp and the second beat of a SnpRespData wait behind them. Two more rounds send no reads. Their trains leave every fourth or sixth cycle empty, which keeps fewer than 20 snoops open, and the mesh sends ten stray SnpResp with TxnID 31, which no snoop holds then, one every 10 cycles. They take the place of the CompAcks. Every snoop must get its D2H response with the opcode and data of its own answer, every TXSNP must carry a TxnID that no unanswered snoop holds, and DROP_COUNT must read 20.
- ``rst_core``, late host answers. 60 reads are outstanding at the core reset, and their 60 GOs and 120 data beats reach the slice back to back in the quiet period, two transfers a cycle. DROP_COUNT must count all 180 at the end of the run.

On the RTL of commit 238615c every one of these except ``snoop_data_wait``, which came later, fails. The directed cases were played alone, each as the only line of the case list, in a local Verilator build of the bench of this note, and ``rst_core`` was run on both of its seeds. The first failing line of each is:

.. code-block:: text

   held_snoop_release   CHECK FAIL cycle 3675: time-out: snoop UQID 8b1 on line 00000022a80a has not reached the mesh 400 cycles after it was accepted
   stray_snoop_answers  CHECK FAIL cycle 2573: D2H response for UQID 8cc before the mesh answered
   pull_wait            CHECK FAIL cycle 8448: request 155 (requester 25 TxnID 82 opcode 1b line 00000021c466) open since cycle 3217, D2H 1 at 3222 with CQID 065, host answer 1 at 3262, CompData beats 00, copy-back 0, D2H beats 00
   errors_together      CHECK FAIL cycle 2890: case errors_together: counter 038 reads 109, expected 120 to 120
   early_compack        CHECK FAIL cycle 7631: traffic did not drain: 2 requests, 0 snoops and 0 sequencer lines open
   readonce_compack     CHECK FAIL cycle 4503: time-out: request of requester 62 TxnID f0 on line 0000002329e2 has not completed 150 cycles after it was sent, CompData beats 00
   rst_core             CHECK FAIL cycle 14590: DROP_COUNT 135, 180 stray messages sent

The lines after them show the rest:

- ``held_snoop_release`` loses a SnpInv and three SnpCur in each of the rounds with the CompAck 14 and 18 cycles after the last beat. Their tracker entries stay taken, the drain fails with 8 snoops open and their TXSNP and D2H responses are missing. The rounds with 6 and 10 cycles pass.
- In ``stray_snoop_answers`` a stray SnpRespData completes the waiting snoop of the first round (UQID 8cc) with RspIFwdM and the stray's data, 360 cycles before it goes out. The bench takes the snoop as still open after the mesh's answer, and DROP_COUNT reads 167 against 168. In the second round a stray SnpResp completes the waiting snoop (UQID 8d9) before it goes out.
- ``pull_wait`` drops 4 of the 24 pulls (CQIDs 065, 069, 075 and 079). Those writebacks never get CompDBIDResp, and DROP_COUNT reads 4 against 0.
- In ``early_compack`` only the two reads with the CompAck 1 cycle after the first beat stay open, and the ReadOnce behind each never reaches D2H (``missing event: d2h_req 00000023020a 01``).
- ``readonce_compack`` fails with that time-out alone. Every ReadOnce gets its CompData and retires, so nothing else at the ports shows the lost CompAck. In local trials on the same RTL, with the reads of one CompAck delay at a time, only the delay of 1 cycle failed. With that delay alone it still failed with 108 pulls and passed with 107, so each of its four reads kept its slot. The RTL of commit 5c5b018 with commit b5cb279 alone taken back fails at the same line. On the RTL of commit 5c5b018 the case passes, and with 112 pulls it fails at the same time-out, so one slot fewer fails it.
- ``rst_core`` fails the same way on seed 8 in capture mode (``DROP_COUNT 135, 180 stray messages sent`` at cycle 14562). Every other check of the run passes on both seeds.

On the RTL of commit 399da68 merged with that of commit b5cb279, which mend these rules, with the bench of commit 7e60b61, ``signoff run --only lock,design,bench`` passes with 16 of 16 bench items, and every case above passes. ``rst_core`` reads DROP_COUNT 180 on both seeds.

``readonce_compack`` came later. On the RTL of commit 5c5b018, which holds both mends, with the bench of commit 6b098ee, ``signoff run --only lock,design,bench`` passes with 14 of 14 design items and 16 of 16 bench items, and the case passes in ``directed``.

``snoop_data_wait`` came last. On the RTL of commit 053ea33 it fails, played alone as the only line of the case list in a local Verilator build of the bench of this note, and as part of ``directed``. The first failing lines are:

.. code-block:: text

   snoop_data_wait alone      CHECK FAIL cycle 2695: TXSNP TxnID 03 reused before its response
   directed                   CHECK FAIL cycle 58541: TXSNP TxnID 03 reused before its response

Every earlier case of ``directed`` passes there. After the first line come D2H data that carry the answer of another snoop (``snoop data chunk 0 for UQID a50 is wrong``), D2H responses of SnpResp for snoops that the mesh answered with data (``snoop UQID c29 answered 04, expected 0f``) and more reused TxnIDs, until the run stops at 30 failed checks. Each of the ten rounds, played alone, fails with a reused TxnID. On the RTL of commit 2ab3918 the case passes, alone and in ``directed``. In a local copy of that RTL that prints every cycle in which a last SnpRespData beat waits behind a SnpResp that is not sent, because it is held for a late CompAck or dropped as a stray, the case printed 17 such cycles, at least one in every round, 12 of them behind a late CompAck and 5 behind a stray.

Mutants
-------

On main at commit 9c16a44 the draw left a new survivor in ``cxb_cxl_tx``: the ``!port_reset_in`` term of the ready of the D2H data output buffer ``u_data_out`` stuck at 1. The buffer then pops its head whenever ``cxl_d2h_data_ready`` is high, also while the port gate holds ``cxl_d2h_data_valid`` low. We wrote no test for it, because it changes nothing that the interface specification defines. The gate and the buffer's ``clear`` both follow the fall of ``rst_n``, one edge apart:

- ``rst_n`` falls between two rising edges of ``clk``, called E1 and E2 here. ``u_cxl_tx_reset_sync`` and ``u_core_reset_sync`` are both set by the fall (in ``test_mode`` both outputs follow ``rst_n``), so ``port_reset_in`` and ``reset_in`` are high before E1.
- ``cxb_cxl_tx`` registers ``reset_in`` once, and that flop drives ``clear``. In a running core it is still low at E1, and it is high from E2 until one edge after both synchronizers release.
- At E1 the buffer updates with ``clear`` low and ``port_reset_in`` high. This is the only edge at which the mutant differs. With an entry held and the host's ready high it pops, so its read pointers move and ``in_ready`` may rise.
- At E2 ``clear`` resets ``out_valid``, ``in_ready``, ``write_pointer`` and the read pointers in both designs. ``out_valid`` then stays low until the core sends new D2H data, which needs a GO_WritePull or snoop data after the 256-cycle sweep, and while it is low the ready has no effect.

At the ports, E1 changes only the D2H data fields (UQID, chunk, bogus, poison and data), which show the other entry from E1 to E2 while ``cxl_d2h_data_valid`` is low. No beat is transferred, and ``d2h_data_sent``, which retires a writeback, stays low. The interface gives these fields a meaning only with their valid, so a check of them here would test the mutant and not the specification. Inside the core, the data buffer can see one more pop of its output queue in the cycle after E1, but its own reset flop is also set at E1 and clears its control flops at E2. What remains is one more bank read and the contents of buffer entries and data-buffer slots that the reset abandons, each of which is written again before it is read.

We checked this on two local copies of the RTL and bench, with and without the mutation, which are not committed. Both print every edge at which ``port_reset_in`` is high while ``clear`` is low, and a digest of every output before each rising edge, once as the ports show it and once with the D2H data fields zeroed while their valid is low. Built by hand with Verilator 5.046, all twelve runs pass in both copies, and their logs and zeroed digests are equal in every cycle. The gate comes before the clear at no more than one edge for each fall of ``rst_n``, and only once is an entry held there with the host's ready high: the first mid-traffic reset of ``rst_core`` on seed 8 in capture mode, in cycle 2893. The digests as the ports show them differ in cycle 2894 alone, the cycle between E1 and E2. On a copy of the checkout with the mutation applied, ``signoff run --only design,bench -j 3`` passes design (14 of 14 items) and bench (16 of 16) with the figures of the README, as the unchanged RTL does. The bench check took 91 s on the RTL and 103 s on the copy, of which the twelve runs took 16.6 s and 18.0 s. On the unchanged RTL, ``signoff run --only mutants -j 3`` drew this mutant again and passed both bars in 575 s, with 28 of 30 caught over all modules, one more proved equivalent, and 20 of 20 in control logic. Its two survivors are this mutant and ``stage3_after_alloc_older`` below. The tool counts the D2H data fields in every cycle, so it cannot prove this one equivalent, and it stays listed as a survivor.

The RTL of commit fc076f5 gives each CHI and CXL unit a reset synchronizer of its own for its port gates. On that RTL the sign-off draw left a new survivor there, ``~rst_n`` stuck at 1 in the bypass of ``u_cxl_tx_reset_sync``. With ``test_mode`` at 1 the D2H valids are then gated only through the unit's registered reset, so they stay up for a cycle or two after ``rst_n`` falls. No run asserted ``rst_n`` in test mode, and the reset check did not judge the first 4 cycles after a reset in mid-run. We changed two things in the bench:

- The seed-8 run of ``rst_core`` runs in capture mode (``+test_mode``, ``test_mode`` 1 and ``scan_en`` 0), so its power-up and its three mid-run core resets all take the bypass.
- The CHI and CXL handshake outputs are judged from the cycle in which ``rst_n`` falls, in both modes, and once more a quarter period after the fall.

On the unchanged RTL, ``signoff run --only mutants -j 4`` then drew the same mutants as before and took 662 s.

.. list-table::
   :header-rows: 1

   * - draw
     - bench of commit fc076f5
     - bench with the capture-mode run
     - bar
   * - over all modules
     - 28 of 30, one more proved equivalent
     - 29 of 30, one more proved equivalent
     - 26
   * - control logic
     - 20 of 20
     - 20 of 20
     - 14

Only the capture-mode run fails with the mutant (``mutants/runs/15.log.cmd``). The first line below comes from the power-up fall at time 0 with the random start, and the second from the first mid-traffic reset, which fell while all three D2H valids, TXDAT and an RXRSP credit were active. The reset of cycle 6311, during the failed flip, fails too.

.. code-block:: text

   CHECK FAIL cycle 0: offered or accepted while its domain is in reset: cxl_d2h_data_valid
   CHECK FAIL cycle 2893: offered or accepted while its domain is in reset: cxl_d2h_req_valid cxl_d2h_rsp_valid cxl_d2h_data_valid

The remaining survivor is ``stage3_after_alloc_older`` in ``cxb_snp_pipe``, as below. The outputs of the other three port units were active at that fall as well (an RXRSP credit and the inbound link acknowledge, the outbound link request and TXDAT, the three H2D readies), but the same change in their synchronizers was not drawn or applied by hand. The run prints the active outputs before every core reset.

With the bench of commit 810fa70, ``signoff run --only design,bench,mutants -j 4`` passed design (14 of 14 items), bench (16 of 16) and mutants (2 of 2) with the figures of the README, and the same draw gave the same verdicts in 721 s. The capture-mode run takes 14,566 cycles and 4.5 s, against 14,594 cycles and 4.3 s for seed 1 in function. The twelve runs took 47 s together at a load average of about 10, which is over the 40 s that the tool asks, as they were before the change.

On the RTL of commit 69d85ac with the bench of commit 4e60b51, ``signoff run --only mutants -j 4`` caught 28 of the 30 mutants drawn over all modules and all 20 in control logic, in 714 s. We looked at both survivors from the ports.

- ``cxb_resp_engine``: bit 193 of the respond candidates stuck at 0. The bit is the output of the AND that removes the entry in the work stage from the candidates, so entry 193 (set 48, way 1) is hidden from the respond pick whenever the work stage holds a Comp or a flip line. It is picked only when the work stage is idle or holds a pull. The interface leaves the order of Comps for different lines free, but every request must complete, and the bench fails a request that is still open 5,000 cycles after it was sent. The ``comp_backlog`` case of ``directed`` burns the two TXRSP credits of the directed runs and then lets the mesh grant one credit every 250 cycles until 5,700 cycles into the case. Evicts in sets 46 and 47 take the work stage and the next pick, four Evicts fill set 48, and one Evict every 250 cycles in sets 49 to 66 keeps at least two more Comps waiting. The GOs of set 48 come before those of the stream, so a pick that serves Comps in GO order, lowest entry first or round robin by entry sends them within the first six credits. On the RTL the Comp of entry 193 leaves about 1,150 cycles after its Evict, and no Evict of the case waits more than about 1,800 cycles. With the mutant, the command of its run (``mutants/runs/29.log.cmd``) fails ``directed`` in the case, which then stops at the 60,000-cycle limit:

  .. code-block:: text

     CHECK FAIL cycle 32256: request 355 (requester 3 TxnID c0 opcode 0d line 0000002286c2) open since cycle 27187, D2H 1 at 27192 with CQID 0c1, host answer 1 at 27212, CompData beats 00, copy-back 0, D2H beats 00

- ``cxb_snp_pipe``: ``stage3_after_alloc_older`` stuck at 0. The flop holds the compare of a snoop's line with the request allocation made while the snoop was in stage 1, and no input can set it. Request stage 3 replays a request whose line is that of the snoop in snoop stage 1 or 2 (Anole-CXB specification, section Hazard rules), so no allocation is ever made for the line of a snoop in stage 1. The same holds for ``stage3_after_alloc``, the compare with the allocation made while the snoop is in stage 2. Both guards in the hold decision repeat the request path's own check, and the mutant changes no output. The sign-off tool could not prove this within its time, because the proof spans both pipelines. In a local copy of the RTL, not committed, that prints every cycle in which stage 3 holds a snoop with either flop set, the twelve runs printed none, while request stage 3 replayed 18 requests for a snoop of their line in stage 1 and 21 for one in stage 2 (``same_line``, ``directed``, ``errors``, ``rst_core`` and ``rst_axi`` on seed 8). The mutant stays listed as a survivor.

With the case in place (commit c5fb0ad), the same command drew the same mutants and caught 29 of 30 over all modules and 20 of 20 in control logic, in 617 s, with the snoop pipe mutant as the only survivor. ``signoff run --only design,bench -j 4`` passed design and 16 of 16 bench items with the figures of the README. The twelve runs took 43 s together at a load average of about 17, and the tool noted that this is over 40 s.

The sign-off draw on commit 69d85ac left one survivor in the tag gather of ``cxb_window``: the term of entry 9 for way 3 inverted at bit 13, which is line bit 20 (address bit 26). The row composed for stage 3 then gives way 3 the OR of that bit over the window entries that do not hold way 3. Only ``streams`` loads entry 9, once in its random-set phase, whose tags lie below 0x800 and leave the bit clear, so the mutant showed only with the random start of ``rst_core``. The ``window_tag`` case of ``directed`` loads entry 9 with a line that has the bit set and then gathers way 3 for a line that has it clear. With the mutation applied by hand to a copy of the RTL, ``directed`` fails in that case with ``second D2H request for line 000000226982 while its earlier entry has not retired``. With the case in place, ``signoff run --only mutants -j 2`` drew the same mutant and ``directed`` caught it. The run caught 28 of the 30 mutants drawn over all modules, with one more proved equivalent, and all 20 in control logic, in 1,174 s. Its two survivors are ``stage3_after_alloc_older`` in ``cxb_snp_pipe`` and bit 193 of the respond candidates, both described below.

On the RTL of commit c20d8f0 with the bench of commit a1d1f65, ``signoff run --only lock,design,bench,mutants -j 4`` passed lock, design and bench (16 of 16 items) and then took 687 s for the mutants. They caught all 20 mutants in control logic (14 needed) and 28 of the 30 drawn over all modules (26 needed), with two more proved equivalent. The draw is not the one below, because the RTL changed. With the bench of commit 6b7dd74 the mutants could not run at all, since the four random-start runs failed without a mutant. Two survivors are left:

- ``cxb_snp_pipe``: ``stage3_after_alloc_older`` stuck at 0, which drops the compare of a snoop's line with the allocation two cycles before its stage 3 from the decision to hold the snoop for a CompAck. The hold needs a hit whose state shows a GO recorded. A request allocates a line only after the previous entry of that line has retired, at least three cycles later, and stage 2 reads the state with the retire applied, so we found no case at the ports in which the compare changes the decision. The tool did not prove the mutant equivalent, and it stays listed.
- ``cxb_resp_engine``: bit 193 of the respond candidates stuck at 0, as in the draw below.

On the RTL of commit c3c9646 with the bench of commit a75db71, ``signoff run --only lock,design,bench,mutants -j 6`` passed lock, design and bench (14 of 14 items, 37.9 s for the ten runs while two clock-tree runs loaded the machine) and then took 24 minutes for the mutants. They caught all 20 mutants in control logic (14 needed) and 27 of the 30 drawn over all modules (26 needed), with one more proved equivalent. With the bench of commit 98488f5 the same draw had caught 18 and 21. The tests below were added for the nine survivors of that bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``cxb_req_pipe``: bit 30 of the last snoop line stuck at 0
     - ``directed``, case ``snoop_then_request``: a request 2 cycles after a snoop of its line reached the host before the snoop's answer
   * - ``cxb_window``: the ignore mask of the tag gather stuck at 1
     - ``directed``, case ``held_after_row_rewrite``: a snoop reached the mesh between GO and CompAck
   * - ``cxb_snp_pipe``: the load of tracker 26's wait entry inverted (control)
     - ``go_credit``, held snoops on every tracker: the snoop held in tracker 26 never reached the mesh
   * - ``cxb_resp_engine``: a node of the respond pick tree stuck at 0
     - ``rst_core``, Evict beside failed flip lines: the Evict got RespErr from the failed lines beside it
   * - ``cxb_axil_if``: the write-done value under the AXI reset inverted
     - ``rst_axi``, W ahead of AW: an R response without a read
   * - ``cxb_data_buffer``: the free count bit of slot 53 stuck at 1
     - ``go_credit``, reads beside held pulls: CompData while only 16 slots were free
   * - ``cxb_data_buffer``: the copy-back condition of slot 2's bogus flag stuck at 0 (control)
     - ``go_credit``, reads beside held pulls: a Resp I copy-back reached the host without ``bogus``
   * - ``cxb_resp_engine``: the prefetch pop stuck at 0
     - ``go_credit``, read after slots ran short: no CompData 40 cycles after the data

Three survivors are left, within the allowance of the bar:

- ``cxb_window``: one way's term of the tag gather inverted at bit 13, for entry 9. No run loads window entries above 8 (see the list of what is not checked), so the term sees only the power-up contents of entry 9. The new phase of ``rst_core`` catches it with the random starts of seeds 3, 6 and 7 of 2 to 8, but not with seed 1, which sign-off uses.
- ``cxb_window``: the linger flop of entry 13 loaded with 1. Entry 13 is never loaded, so the flop is cleared at reset and never set, and no run can see the change.
- ``cxb_resp_engine``: bit 193 of the respond candidates stuck at 0. It only delays the Comp of entry 193 (set 48, way 1) until the work stage goes idle. In a trial phase, since removed, its Evict finished 701 cycles after it was sent against 463 to 494 for the others of its set. The interface leaves Comp latency and order between lines free, and a failure would need the work stage busy for longer than the 5,000-cycle request deadline.

On the RTL of commit 039235e nine runs passed and ``streams`` failed its floor for random sets (0.646 requests and 0.730 snoops a cycle). The ten runs took 32.6 s together. The phases below were read from that run and were not read again since.

- ``rst_core`` passes. In its late-answer phase the old reads take CQIDs 134 to 137 and the new reads the same four, and the 12 old H2D messages are dropped (``DROP_COUNT`` 12). ``STATUS`` reads 0x5 in both quiet periods, 0x3 during the failed flip and 0x1 after it and after the second quiet period.
- ``go_credit`` passes. 148 GO_WritePulls arrive while TXRSP credits are held, and every writeback completes.
- ``flips`` passes. The flip of granule 00a1 ends 8,226 cycles after its start, against a bound of 8,339.

On the RTL of commit 8094f24 all ten runs pass. ``streams`` gives 0.806 requests and 0.828 snoops a cycle for random sets. In ``workload`` the snoop rate rises from 0.624 to 0.725 a cycle, while the request rate falls from 0.612 to 0.607, ``d2h_gbps`` from 21.82 to 21.66 and ``h2d_gbps`` from 18.47 to 18.23. RXRSP is full there, and snoop responses now take a larger share of it from the CompAcks. With seeds 2 and 3 on a local build of both commits, the request rate rose in one seed and fell in the other, while both GB/s figures were lower in each.

The outbound credit check passes in every run on the RTL of commit 22e7b1a, with 12 credits on each channel and with 2 on TXRSP and TXDAT in ``go_credit`` and ``directed``. Its first version failed in six runs before it reached the slice, because the mesh itself no longer granted its whole pool after the drain: TXDAT 1 of 2 in ``go_credit`` and ``directed``, TXDAT 11 of 12 in ``workload``, TXSNP 10 of 12 in ``coherent``, ``streams`` and one ``rst_axi`` run. This is also what was seen earlier as TXDAT at 1 of 2 after a drain in ``go_credit``. The cause was the bench: the mesh kept the credits that the slice had used in one array of three queues and pushed and popped them inside a loop over the channels, which Verilator 5.046 compiles onto a shared copy, so one pop emptied a channel's queue and up to two credits stayed counted as in flight for good. The mesh therefore granted fewer credits than its pool for the rest of each run. It now keeps one queue for the three channels. The check was also run once with the mesh counting one TXDAT grant that it never gave, and failed as it should.

The window never came near full in ``same_line``. With ``WRITE_AGE`` at 15 and snoops on one bank it peaked at 6 entries. The request path admitted 0.42 requests a cycle in ``workload`` and 0.61 in ``streams`` when this was measured, which probably leaves the banks free often enough for the row writes to drain early. The same-line pairs pass, but none met a window with one free entry.

On the RTL of commit 22e7b1a the full-rate workload takes one snoop a cycle (``snp_rate`` 1.000), with RXRSP, TXSNP and both snoop channels of the CXL port busy in every cycle of the steady window. Requests reach 0.622 a cycle. H2D data is offered in every cycle of the window and taken in 0.571 of them, so the host's data backs up and a read lives 784 cycles on average from its D2H request to its last CompData beat, against the 400-cycle round trip. Sets then fill, ``REPLAY_COUNT`` reaches 1,022 for 2,600 requests, and the request rate and both data rates stay low. The same run without snoops (``+no_snoops``) gives the same request and data figures, so the snoops are not the cause. In a local trial with every read a ReadOnce (RdCurr, no GO), and in another with every read a ReadShared, H2D data was taken in 0.576 of the cycles both times, so the GO does not set the limit either. Reads alone take a beat in every cycle (``read_1us_gbps`` 32.00), so the loss comes with the writebacks in between. The coherent mix reaches 0.607 requests and 0.725 snoops a cycle, with RXRSP busy in every cycle, which is its bound.

On the RTL of commit b82646e (runs 14 to 16 in the run records), ``signoff run --only lock,design,bench`` passes lock, design and bench (15 of 15 items). H2D data is now taken in about 0.64 of the cycles. The last beat of a read no longer waits for the retire port, the data has the context read port ahead of pulled slots until pulls back up, a held read without CompAck installs without a data-buffer slot, and a new context write goes straight to a free bank. A read still lives about 720 cycles, because every request needs one write and one read of the two single-port context banks, which is their whole capacity at one request a cycle, and the one context read port serves the data and the pulled slots in turn. The row queue admission counts on one row leaving before stage 3, which lifts ``streams`` for random sets from 0.806 to 0.842 requests a cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 22e7b1a
     - commit b82646e
     - limit
   * - ``req_rate``
     - 0.622
     - 0.687
     - at least 1.0
   * - ``snp_rate``
     - 1.000
     - 1.000
     - at least 1.0
   * - ``d2h_gbps``
     - 22.12
     - 23.72
     - at least 32
   * - ``h2d_gbps``
     - 18.26
     - 20.49
     - at least 32
   * - ``req_latency_cycles``
     - 5
     - 5
     - at most 6
   * - ``snp_latency_cycles``
     - 5
     - 5
     - at most 6
   * - ``read_1us_gbps``
     - 32.00
     - 32.00
     - at least 32
   * - ``coherent_req_rate``
     - 0.607
     - 0.643
     - none, bounded by RXRSP
   * - ``coherent_snp_rate``
     - 0.725
     - 0.702
     - none, bounded by RXRSP
   * - ``coherent_d2h_gbps``
     - 21.69
     - 21.95
     - none
   * - ``coherent_h2d_gbps``
     - 18.25
     - 19.59
     - none
   * - ``random_req_rate``
     - 0.806
     - 0.842
     - floor 0.80 in the bench
   * - ``random_snp_rate``
     - 0.828
     - 0.817
     - floor 0.80 in the bench

Reads alone reach the full rate. The bench does not fail on a figure. The sign-off tool compares the figures with the specification's limits.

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

Second review cases
-------------------

A second review of the plan gave six cases. Each has a test in the runs above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - test
     - result with the RTL of this note
   * - A owns a line, writes it and sends WriteBackFull, and B sends ReadUnique in the next cycle
     - ``writeback_then_read`` case of ``directed`` (twice, the second time with a slow pull and a third reader), and the host check that no read of a line is answered while its pulled copy-back is open. The mesh model fails any request that breaks the mesh rule.
     - passes
   * - A same-line pair in consecutive cycles while the window is nearly full, with and without a snoop during the stall
     - last phase of ``same_line``. Two ReadUniques from two requesters in consecutive cycles break the mesh rule, so the pairs are WriteBackFull or Evict then ReadUnique, and ReadUnique then ReadOnce.
     - passes, but the window peaked at 6 entries, so the one-free-entry condition was not reached
   * - A snoop to a retired read whose tag stays in the snoop copy, after a writeback has taken the same way and holds its GO_WritePull
     - ``stale_snoop_tag`` case of ``directed``. Three reads hold the other ways, the bench checks that both lines took one CQID, and each snoop must reach the mesh within 40 cycles.
     - passes (both snoops reach the mesh at once)
   * - A flip of a granule in which the host holds a line dirty
     - ``devmem`` case of ``flips``
     - fails: the flip takes longer than its bound
   * - A host answer that arrives after a core reset for a CQID that a new read has taken
     - last phase of ``rst_core``. The old reads take every way of the set, so each new read to it reuses an old CQID, and the run fails if none does.
     - passes
   * - More GO_WritePulls than free data-buffer slots
     - last phase of ``go_credit`` (more than 128 pulls wait for a slot, none may be dropped), and the ``pull_wait`` case of ``directed`` (every slot taken and 24 pulls in one context bank one a cycle)
     - ``go_credit`` passes. ``pull_wait`` fails on the RTL of commit 238615c, where 4 of the 24 pulls are dropped (CQIDs 065, 069, 075 and 079), DROP_COUNT reads 4 and those writebacks never get CompDBIDResp (see Cases of the port rules)

Checks on the routed design
---------------------------

Four scripts under ``flow/checks`` cover what the sign-off tool does not measure on the routed design. ``make routed-checks`` runs them on ``6_final.odb``, ``6_final.v`` and ``6_final.gds``, and ``make routed-check-cases`` runs each on its bad inputs, where it must fail. The targets do not build the design, so another database or netlist can be named on the command line (``ROUTED_ODB``, ``ROUTED_NETLIST``, ``ROUTED_GDS``). Each script prints its figures and PASS or FAIL lines, and exits non-zero on a FAIL. A missing file, an unread line, a tool that stops and a time-out are failures too.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - bad inputs
   * - ``check-scan``
     - ``scan_shift.py``
     - gate netlist
     - chain cut, scan inputs swapped between two chains
   * - ``check-skew``
     - ``clock_skew.py``
     - database, and a SPEF per corner if given
     - register behind 40 buffers, limit of 5 ps
   * - ``check-gds``
     - ``gds_layers.py``
     - GDS
     - one M8 shape, one shape on 123/0
   * - ``check-routed``
     - ``utilization.py``, ``slvt_share.py``
     - database, gate netlist
     - outline stretched by a fifth, SLVT-heavy netlist

The figures below were taken on ``4_cts.odb`` and ``4_cts.v`` of run 13, since no routed database exists yet. For the GDS check, ``4_cts.odb`` was streamed outside the flow, as described in its section.

Scan shift
~~~~~~~~~~

The script first traces each chain in the netlist. It starts at ``scan_in[i]``, follows buffers and inverters to the next SI pin, and steps from SI to QN through each scan flop until a ``scan_out`` port is reached. This gives each chain's flop count and its polarity. Every SDFH flop has only QN, so it inverts, and a chain of an odd number of flops with no inverter on its path reads inverted at ``scan_out``.

The netlist is then built in Verilator (5.046) with the testbench ``flow/checks/scan_shift_tb.sv``. Combinational cells come from the kit's Verilog models, renamed for the L and SL flavours in a run-time copy. The kit models the sequential cells with UDP tables, which Verilator does not read, so ``flow/checks/scan_cells.v`` models SDFH, ICG and DFFASRHQN from their Liberty functions. The SRAMs use the testbench models. The testbench holds the ``shift`` mode: one tester clock on ``clk`` and ``axi_clk``, ``scan_en`` and ``test_mode`` at 1, both resets released. It drives random bits into all 16 chains for the longest chain plus 512 cycles and logs both ends of every chain at each falling edge.

A chain passes when ``scan_out[i]`` repeats the bits of ``scan_in[i]`` after exactly as many cycles as the chain has flops, with the polarity of the trace. Every scan flop must also lie on a chain. A chain that fails is searched against the other inputs, so a crossing shows which input reaches its output.

On ``4_cts.v`` every chain passes. The Verilator build took 228 s and the 2,058 shift cycles under a second.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops and cycles
     - polarity
   * - 0
     - ``axi_clk``
     - 94
     - true
   * - 1, 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,545
     - inverted
   * - 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 1,546
     - true

The 23,276 scan flops are all on the chains. No chain has an inverter on its path, so the polarity follows the flop count.

The bad inputs are damaged copies of the netlist made by ``tests/cases/scan/damage_netlist.py``. In ``chain_cut.v`` flop 700 of chain 5 has an open SI. The trace ends after 700 flops, ``scan_out[5]`` repeats nothing, and 22,430 of the 23,276 flops are on chains. In ``flops_swapped.v`` flop 300 of chain 3 and flop 900 of chain 9 take each other's scan input, so each chain carries on along the other. The trace ends chain 3 at ``scan_out[9]``, and the simulation finds ``scan_in[9]`` at ``scan_out[3]`` after 2,146 cycles and ``scan_in[3]`` at ``scan_out[9]`` after 946. Note that a swap that keeps both chains whole (each flop takes the other's place on both sides) shifts correctly and is not caught here.

Clock arrival and spread
~~~~~~~~~~~~~~~~~~~~~~~~

``clock_skew.py`` runs ``clock_skew.tcl`` in one OpenROAD session per corner (SS, then FF), because a session with both corners mixes their latencies on derived clock paths. Each session reads the libraries of its corner, the database and the functional constraints, propagates the clocks and uses the SPEF given for that corner (``--spef SS=FILE``) or else placement estimates with clock wires on M5, as the clock tree stage does. It takes the early and late arrival of the rising edge at every clock pin and uses their midpoint, since the 5% derates set them apart.

Pins are grouped by clock and by kind: register clock pins, clock gate clock pins and SRAM clock pins. For each group the script gives the minimum, mean and maximum arrival, the spread (maximum minus minimum) and the spread from the 5th to the 95th percentile. A pin that no clock or both clocks reach fails.

``make check-skew`` holds the registers of each clock to a spread of 100 ps at each corner, a tenth of the ``clk`` period. It also requires the clock gate group of both clocks and the SRAM group of ``clk``, and fails when one of them is empty.

On ``4_cts.odb`` with placement estimates the check fails, because the ``clk`` registers spread over 201.2 ps at SS and 121.6 ps at FF. The miss stands in ``signoff/pending`` under ``clock_skew``. The means equal the clock tree report of run 13 (479.8 ps and 294.4 ps for ``clk``, 481.5 ps and 275.3 ps for ``axi_clk``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - group
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
     - 5% to 95% (ps)
   * - ``clk``
     - SS
     - registers
     - 23,184
     - 375.6
     - 479.8
     - 576.8
     - 201.2
     - 86.4
   * - ``clk``
     - SS
     - clock gates
     - 667
     - 270.3
     - 419.9
     - 479.2
     - 208.9
     - 108.8
   * - ``clk``
     - SS
     - SRAMs
     - 11
     - 351.2
     - 472.8
     - 527.6
     - 176.4
     - 137.8
   * - ``axi_clk``
     - SS
     - registers
     - 96
     - 476.3
     - 481.5
     - 484.1
     - 7.8
     - 7.5
   * - ``axi_clk``
     - SS
     - clock gates
     - 3
     - 413.5
     - 413.7
     - 413.9
     - 0.4
     - 0.3
   * - ``clk``
     - FF
     - registers
     - 23,184
     - 238.7
     - 294.4
     - 360.3
     - 121.6
     - 43.2
   * - ``clk``
     - FF
     - clock gates
     - 667
     - 171.5
     - 259.4
     - 295.1
     - 123.6
     - 60.3
   * - ``clk``
     - FF
     - SRAMs
     - 11
     - 219.2
     - 283.8
     - 312.8
     - 93.6
     - 74.5
   * - ``axi_clk``
     - FF
     - registers
     - 96
     - 271.9
     - 275.3
     - 276.7
     - 4.8
     - 4.5
   * - ``axi_clk``
     - FF
     - clock gates
     - 3
     - 235.9
     - 236.0
     - 236.1
     - 0.2
     - 0.2

The spread comes from the depth of the tree. The earliest ``clk`` registers (``u_req_pipe`` stage 3, from 375.6 ps at SS) sit 9 to 10 cells below the port, behind a clock gate. The latest are the 733 registers without a gate, 17 to 18 cells deep, up to 576.8 ps (``cxl_d2h_req_valid`` and the D2H request skid buffer). The middle 90% lie within 86.4 ps. Each corner took about 5 minutes on a loaded machine.

The bad inputs are ``late_register.odb``, written by ``tests/cases/skew/damage_tree.py``, in which one ``clk`` register hangs at the end of a chain of 40 ``BUFx2`` placed on top of it, and the undamaged database against a register spread of 5 ps at FF. The first case is run at SS against a spread of 250 ps, which the undamaged tree meets, so that only the late register can fail it.

GDS layers
~~~~~~~~~~

The sign-off tool's routing check keeps the database's signal and supply wires on M7 and below, and drc holds the GDS to the database but allows extra shapes in the GDS alone. Neither lists the layers of the GDS itself, so ``gds_layers.py`` does. It reads the GDS with KLayout (``$PYTHON_EXE``), takes the only top cell (or ``--top``) and every cell below it, and counts the shapes of each layer and datatype as drawn in each cell, not flattened.

Each layer is named from the seven-layer map of the platform (``asap7_7m.map``) or from the kit's KLayout layer map and layer table, which also name the device layers of the cells. The layers above M7 are taken from the kit's technology LEF (V7, M8, V8, M9, V9 and Pad), and every GDS number that the kit gives one of them fails, whatever its datatype (75, 80, 85, 90 and 95). Pad has no GDS number in the kit. A number that neither the map nor the kit names fails as well, so a Pad shape would fail there.

No GDS of the block is written yet. To try the check at size, ``4_cts.odb`` was written as DEF and merged with the platform's cell GDS by the stock ``def2stream.py`` and the platform's layer table. That layout holds the placed cells, the clock tree cells and the power grid, with no signal wires and empty SRAM cells. The check passes on it with 38 layers under the top cell and its 166 cells, and the highest are M7 (70/0), its label and its pin purpose.

The bad inputs are small GDS files written by ``tests/cases/gds/write_cases.py``: a top cell over one child cell with M1, V6 and M7 shapes, and one more shape in the child on M8 (80/0) or on 123/0. Both fail.

Utilization and SLVT share
~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-routed`` runs the placement's own checks on the routed files with their limits unchanged: ``utilization.py`` on the database (outline, core area and a placed utilization of at most 65%) and ``slvt_share.py`` on the netlist (at most 28% of instances). On the clock tree database the outline is 220.97 by 329.40 um, cells take 23,926 um2 and macros 13,502 um2 of a 70,428 um2 core, a placed utilization of 53.1%, and 12,637 of 179,947 cells (7.0%) are SLVT. Both pass.

Their bad inputs are those of the placement checks, with the outline stretched on a copy of the routed database. Note that ``slvt_share.py`` counts every ASAP7 instance in the netlist, taps (9,876 on the clock tree netlist) and the filler and decap cells of a routed netlist too, so the share on ``6_final.v`` will read lower than that of the logic alone.

What is not checked
-------------------

- Cycle-exact timing beyond the latency figures. Outcomes whose order the note leaves free are accepted either way.
- Scan capture with ``scan_en`` toggling. The scan check covers shifting only, and ``test_mode`` at 1 with ``scan_en`` at 0 is run only in ``rst_core`` on seed 8, which leaves ``rst_core`` in function to seed 1 alone.
- Data of a ReadOnce against later stores, and data of lines whose transactions a core reset abandoned.
- The occupancy fields of ``STATUS`` while busy, and REPLAY_COUNT, STALL_COUNT and CTX_STALL_COUNT, which are only printed.
- Mesh links that deactivate while requests are outstanding, and a mesh that grants more than 12 credits on a channel.
- The flip bound under heavy traffic is checked only with the allowance of 9 cycles for each request, which is looser than the specification's rate of one line in 9 cycles.
- The window occupancy in the cycle of a same-line pair. ``STATUS`` is sampled about every seven cycles, and the run prints the peak.
- Window entries 10 to 15. Each bank's row queue holds 4 rows, and a window entry waits for the same two row writes as its queue entry, so the window holds the entries of at most 8 queued rows and those still in their two cycles after the last write. In a traced RTL build, ``streams`` loads entry 9 once in its random-set phase and ``window_tag`` loads it with 9 entries valid, while no run loads an entry above 9 after reset. The upper six entries are therefore never exercised, and mutants there cannot be caught.
- Comp latency and order between lines. The respond pick serves the lowest entry first, and while failed flip lines kept the work stage busy, Evicts of set 48 waited about 460 to 490 cycles on the unmutated RTL. No check bounds this below the 5,000-cycle request deadline, which ``comp_backlog`` reaches with a TXRSP credit every 250 cycles.
- DBID 0 on the CompData of a read without CompAck. The bench checks only that both beats carry one DBID and that no DBID is given twice before its CompAck or copy-back. ``readonce_compack`` sees the slots of ReadOnce with CompAck come free only through the count of free slots, and no case sends a request of such a ReadOnce's line between its data and its CompAck.
- The timing of ``snoop_data_wait``. The case meets a waiting last beat of SnpRespData through the slice's own cycle counts (the RXRSP and RXDAT skid paths and the 5-cycle spacing of CompData beats behind the TXDAT credit), and in a traced build of the RTL of commit 2ab3918 it met one 17 times in its ten rounds. A change of a few cycles in the slice can lower that count without failing the case. Its stray rounds count on tracker 31 being idle, which holds while fewer than 20 snoops are open.
- Seeds of the random start other than 1 and 8. Sign-off runs only these two, and seeds 1 to 16 were run once by hand (see Results).
- The snoop tracker's staged slot. No response to a snoop can reach the tracker in the cycle of the slot write (see the section on staged writes), and no run reaches it. A stray RXRSP or RXDAT flit that named the tracker in the cycle after its snoop was sent would read it. ``stray_snoop_answers`` names every tracker while a snoop waits for a TXSNP credit, which is before that cycle. In a local trial on the RTL before commit 399da68, which made a tracker take answers only once its snoop has left on TXSNP, a stray SnpResp at RXRSP one cycle after the snoop was accepted read the tracker in the cycle of the slot write and was taken as the snoop's answer. The trial was not repeated on the mended RTL.
