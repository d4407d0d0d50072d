=====================
oncilla-tr interface
=====================

``oncilla_tr`` takes one block of 128 symbols of each polarization on ``eq_data`` in every ``clk`` cycle in which ``eq_valid`` is high, and drives the 10-bit ``phase_code`` from its phase accumulator. It never stalls the equalizer. Every register lives on ``clk``, and software reaches them with packets on a request link and a response link, both on ``cfg_clk``. Each word of a packet crosses between the two clocks as one access of a four-phase handshake.

The arithmetic, the pipeline and the reset windows in clock edges are given in the specification, sections Data path, Pipeline and latency, and Resets.


Ports of oncilla_tr
===================

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - compute reset, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - fabric reset, active low, asserted asynchronously
   * - ``eq_valid``
     - in
     - 1
     - ``clk``
     - the block on ``eq_data`` is valid in this cycle
   * - ``eq_data``
     - in
     - 4096
     - ``clk``
     - equalizer output, tile t takes ``eq_data[256*t +: 256]``, packed as in the specification, section Bit packing
   * - ``phase_code``
     - out
     - 10
     - ``clk``
     - ``phase[31:22]``, straight from the phase register
   * - ``cfg_req_valid``
     - in
     - 1
     - ``cfg_clk``
     - request word valid
   * - ``cfg_req_ready``
     - out
     - 1
     - ``cfg_clk``
     - the decoder takes the request word
   * - ``cfg_req_data``
     - in
     - 32
     - ``cfg_clk``
     - request word
   * - ``cfg_rsp_valid``
     - out
     - 1
     - ``cfg_clk``
     - response word valid
   * - ``cfg_rsp_ready``
     - in
     - 1
     - ``cfg_clk``
     - the user takes the response word
   * - ``cfg_rsp_data``
     - out
     - 32
     - ``cfg_clk``
     - response word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate, 0 in normal operation
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers and the compute reset stretch, 0 in normal operation
   * - ``scan_in``
     - in
     - 68
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 68
     -
     - scan chain outputs

Scan chains are numbered as follows.

===========  ================================  ===========
Chain        Owner                             Clock
===========  ================================  ===========
4t+c         tile t, its chain c (0 to 3)      ``clk``
64 to 66     top, compute domain               ``clk``
67           top, fabric domain                ``cfg_clk``
===========  ================================  ===========

The chains are stitched in layout. In RTL simulation ``scan_out`` is 0 on every bit, and ``scan_in`` has no effect.

Equalizer bus
-------------

``eq_valid`` and ``eq_data`` are sampled at every ``clk`` edge. The block sampled at an edge where ``eq_valid`` is 1 enters the pipeline, and ``eq_data`` is ignored where ``eq_valid`` is 0. A block may arrive in every cycle. Blocks sampled inside the compute reset window, and blocks still in the pipeline when it starts, are dropped.

Phase code
----------

``phase_code`` changes only after ``clk`` edges, and its latency from the equalizer bus is given in the specification, section Pipeline and latency. ``phase_code`` is 0 inside the compute reset window and after it until the loop moves again. With the reset coefficients, ``err`` is positive when the samples are late, so the clocking macro must move the sampling instant earlier as ``phase_code`` rises.


Ports of tr_tile
================

``tr_tile`` has one parameter, ``POSITIONS`` (1 to 3, default 2). The top instantiates it sixteen times as ``gen_tile[t].u_tile`` with no override.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``reset``
     - in
     - 1
     - active high, synchronous, from the top's ``reset_q``. The tile registers it once (``tile_reset``) and resets from that, so its registers clear at the second edge that samples ``reset`` high.
   * - ``eq_valid``
     - in
     - 1
     - the top's ``eq_valid``, unregistered
   * - ``eq_data``
     - in
     - 256
     - this tile's slice of the equalizer bus
   * - ``coef1``, ``coef2``
     - in
     - 8 each
     - c1 and c2, signed
   * - ``threshold1``, ``threshold2``
     - in
     - 16 each
     - ring thresholds, unsigned
   * - ``radius0``, ``radius1``, ``radius2``
     - in
     - 16 each
     - R squared of each ring, unsigned
   * - ``result_valid``
     - out
     - 1
     - ``result`` is valid
   * - ``result``
     - out
     - 19
     - tile sum, signed, meaningful only with ``result_valid``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs, stitched in layout, unused in RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, stitched in layout, 0 in RTL

The configuration inputs are registered at the tile's north edge before use. A block registered at tile edge b has ``result_valid`` high with its ``result`` after edge b+5.

When the configuration inputs take a new value, the first block computed with it is the block registered at the first edge that samples the new value, and every block registered before that edge is computed with the old value. This holds outside the tile's reset window when the old and the new value are each held for at least three edges. A value held for one or two edges between two such values may be skipped, or used for its first block only. In every case, a block registered at edge b is computed with the value sampled at edge b or at edge b+1. While the tile is in reset, its configuration registers load the inputs at every edge that clears the tile, so a block registered at edge b is computed with the value sampled at edge b+1 when b+1 is such an edge.


Configuration link
==================

Transfers
---------

Both links use valid and ready. A word transfers at a ``cfg_clk`` edge where valid and ready are both 1. The user keeps ``cfg_req_valid`` and ``cfg_req_data`` steady until the word transfers. Once ``cfg_rsp_valid`` is 1, ``cfg_rsp_valid`` and ``cfg_rsp_data`` stay steady until the word transfers, except that a fabric reset withdraws them. ``cfg_req_ready`` may fall at any time, and the testbench must not rely on it being high at any particular edge outside the reset windows.

Packets
-------

A packet is a header word followed by its data words. The header reads as follows.

========  ======================================================
Bits      Field
========  ======================================================
[31:28]   opcode, 4'h1 write, 4'h2 read, any other value unknown
[27:20]   ignored
[19:12]   length - 1, so N = 1 to 256 words
[11:0]    start word address
========  ======================================================

The addresses of a packet are start, start+1, up to start+N-1, without wrapping. An address above 0xFFF lies outside the map.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Packet
     - Request words after the header
     - Response
   * - write
     - N data words
     - one status word, after the last write has been performed
   * - read
     - none
     - N data words in address order, then one status word
   * - unknown opcode
     - none (the next word is a header)
     - one status word, code 1
   * - write or read with any address outside the map
     - N data words for a write, none for a read
     - nothing is written or read, one status word with code 2

A packet with an address outside the map is rejected as a whole, even if other addresses of it lie inside. A rejected read returns no data words.

Responses come in packet order. A response word is never dropped or reordered, except by a fabric reset. While a response word waits for ``cfg_rsp_ready``, the decoder may stop taking request words. It may take words of the next packet before the previous status word has been taken, and it never lets the two packets' responses mix.

Status word
-----------

========  ===================================
Bits      Field
========  ===================================
[31:28]   opcode of the header, echoed
[27:20]   0
[19:12]   length - 1 of the header, echoed
[11:2]    0
[1:0]     code
========  ===================================

====  ===============================================
Code  Meaning
====  ===============================================
0     OK
1     unknown opcode
2     address outside the map
3     aborted by a compute reset
====  ===============================================

Code 3 takes precedence over codes 0, 1 and 2.


Register map
============

Registers are 32-bit words at word addresses on ``clk``. The map holds 0x000 to 0x012 and 0x040 to 0x07F, and every other address lies outside it. Bits outside the listed fields read 0 and ignore writes. Writes to read-only registers are ignored and complete with status 0. Every register except the trace entries returns to its reset value in a compute reset.

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 13 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x07A1_0001
     - constant
   * - 0x001
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] hold
   * - 0x002
     - COEF
     - RW
     - 0x0000_F840
     - [7:0] c1, signed (64), [15:8] c2, signed (-8)
   * - 0x003
     - THRESHOLD
     - RW
     - 0x3800_1800
     - [15:0] threshold1 (6,144), [31:16] threshold2 (14,336)
   * - 0x004
     - RADIUS0
     - RW
     - 0x0000_0800
     - [15:0] R squared of ring 0 (2,048)
   * - 0x005
     - RADIUS1
     - RW
     - 0x0000_2800
     - [15:0] R squared of ring 1 (10,240)
   * - 0x006
     - RADIUS2
     - RW
     - 0x0000_4800
     - [15:0] R squared of ring 2 (18,432)
   * - 0x007
     - GAIN
     - RW
     - 0x0000_0A04
     - [4:0] kp (4), [12:8] ki (10)
   * - 0x008
     - INTEG_LOAD
     - RW
     - 0x0000_0000
     - [31:0] value loaded into the integrator
   * - 0x009
     - PHASE_LOAD
     - RW
     - 0x0000_0000
     - [31:0] value loaded into the phase accumulator
   * - 0x00A
     - LOAD
     - WO
     - none
     - [0] load the integrator, [1] load the phase accumulator, reads 0
   * - 0x00B
     - INTEGRATOR
     - RO
     - 0x0000_0000
     - [31:0] ``integ``
   * - 0x00C
     - PHASE
     - RO
     - 0x0000_0000
     - [31:0] ``phase``
   * - 0x00D
     - LOCK_WINDOW
     - RW
     - 0x0000_03FF
     - [15:0] window length - 1, in valid cycles
   * - 0x00E
     - LOCK_ERROR_SUM
     - RO
     - 0x0000_0000
     - [31:0] sum of ``err`` over the last completed window, saturated, signed
   * - 0x00F
     - LOCK_ABS_SUM
     - RO
     - 0x0000_0000
     - [31:0] sum of the magnitude of ``err`` over the last completed window, saturated
   * - 0x010
     - LOCK_WINDOWS
     - RO
     - 0x0000_0000
     - [31:0] completed windows, wrapping at 2**32
   * - 0x011
     - TRACE_CONTROL
     - RW
     - 0x0000_0000
     - [0] arm, [1] trigger (0 first cycle after arming, 1 first cycle with a valid error)
   * - 0x012
     - TRACE_STATUS
     - RO
     - 0x0000_0000
     - [0] armed and waiting, [1] capturing, [2] done, [14:8] entries written (0 to 64)
   * - 0x040 to 0x07F
     - TRACE[i]
     - RO
     - none
     - [23:10] error, [9:0] ``phase_code`` of the i-th captured cycle

Below, E is the ``clk`` edge at which the compute side performs an access. A write takes effect at E, and a read returns the register's value just before E. ``err`` is the summed error at pipeline stage 9 and ``valid9`` its valid, and ``integ`` and ``phase`` are the loop registers, all as defined in the specification, section Top loop.

Loop control
------------

``hold`` and the gains act on the loop from edge E+1. A write of LOAD with bit 0 or bit 1 set raises the matching strobe for the cycle after E, and the register takes INTEG_LOAD or PHASE_LOAD (as they stand then) at edge E+1. A write of LOAD with both bits set loads both at E+1, and a write with neither does nothing. A write of INTEG_LOAD or PHASE_LOAD alone changes nothing in the loop. INTEGRATOR and PHASE read ``integ`` and ``phase``.

Tile configuration
------------------

COEF, THRESHOLD and RADIUS0 to RADIUS2 pass the top's broadcast register at E+1, are compared with the tiles' held copies at E+2 and reach the tiles' capture registers at E+3. The first block computed with them is the one that the tiles register at E+2, as given under Configuration changes during traffic.

Lock monitor
------------

The lock monitor counts valid cycles, the cycles in which ``valid9`` is 1, and skips every other cycle. A window is LOCK_WINDOW[15:0] + 1 valid cycles long (1 to 65,536). Each valid cycle adds ``err`` to a running sum and the magnitude of ``err`` to a running magnitude sum, each saturating like ``sat32`` at -2**31 and 2**31-1. A valid cycle is added at the edge after the one that ends it. When the last valid cycle of a window has been added, LOCK_ERROR_SUM and LOCK_ABS_SUM take the running sums including it, LOCK_WINDOWS adds 1 at the same edge, and the running sums and the count start again from 0.

A write of LOCK_WINDOW restarts the window. The running sums and the count are cleared, the valid cycle that ends at E is dropped, and the new window counts the valid cycles that end at E+1 and later. A window that the cycle ending at E would have completed does not end, and one that a cycle ending at E-1 completes ends at E as usual. LOCK_ERROR_SUM, LOCK_ABS_SUM and LOCK_WINDOWS keep their values.

Trace
-----

A write of TRACE_CONTROL with bit 0 set arms the trace at E. TRACE_STATUS then shows armed and waiting, with done cleared and 0 entries. With trigger 0, entries 0 to 63 are written at edges E+1 to E+64. With trigger 1, entry 0 is written at the first edge after E that ends a cycle in which ``valid9`` is 1, and entries 1 to 63 at the 63 edges after it, whatever their valid. At the edge that writes entry 0, armed and waiting clears and capturing sets. Each entry adds 1 to the count, and at the edge that writes entry 63 capturing clears and done sets.

An entry holds the cycle that ends at its edge. Its error field is ``err`` clamped to the 14-bit signed range (-8,192 to 8,191) if ``valid9`` is 1 in that cycle, and 0 otherwise. Its ``phase_code`` field is ``phase_code`` as it stands in that cycle.

A write with bit 0 clear disarms at E. The entry due at E is not written. Armed and capturing clear, while the count, done and the entries already written stay. A write with bit 0 set re-arms from any state. TRACE_CONTROL reads back as last written. An entry at or above the count has no defined value.


Access timing
=============

Every data word of a packet is one access to one register, and a read packet makes one access per address. The fabric side raises its request with the address, write data and write flag held. The compute side sees the request through a two-flop synchronizer, performs the access at one edge E and raises its acknowledge. The fabric side sees the acknowledge through a two-flop synchronizer, takes the read data, lowers its request and waits to see the acknowledge low before it starts the next access. Only one access is open at a time, and accesses are performed in packet order and in address order within a packet.

How long an access takes depends on the phase between the two clocks. Outside the reset windows, at the rated clocks and with ``cfg_rsp_ready`` held high, one access takes at most 11 ``cfg_clk`` cycles from the edge that starts it to the edge at which the next access can start, because it makes two round trips through the crossing (request and acknowledge raised, then both lowered) and each of its four synchronizer passes may take one cycle more than usual.

The edge that performs a write follows from the transfer of its data word, as given under Configuration changes during traffic. A read's access starts no earlier than the second ``cfg_clk`` edge after its header transfers, and each later access of the packet no earlier than the edge after the one that offers the previous data word. E then follows from the edge that starts the access as for a write. The testbench can also rely on the following.

* A write has taken effect before the next access of any packet is performed.
* The status word of a write is offered only after every write of the packet has been performed, so once the status has arrived the writes are in effect.
* A read data word holds the register's value just before the edge that performed its access.
* An access is performed at most once.


Configuration changes during traffic
====================================

A write of COEF, THRESHOLD, RADIUS0, RADIUS1 or RADIUS2 takes effect at one block of the stream. Every block registered in the tiles before that block is computed with the old value, and that block and every later one with the new value. A write of GAIN takes effect at one block in the same way. Edges below are ``clk`` rising edges.

Edge of a write
---------------

The data word of a write transfers only while no access is open, and its access starts at the ``cfg_clk`` edge A at which the word transfers. The fabric side raises its request at A, and the compute side's request synchronizer first samples it at edge S. S is the first ``clk`` edge after A, or the edge after that when a ``clk`` edge falls inside the setup and hold window of the synchronizer's first flop. A zero-delay simulation in which the two clocks never share an edge always has S as the first ``clk`` edge after A.

=====================================================================  ==============
Event                                                                  ``clk`` edge
=====================================================================  ==============
synchronizer samples the raised request                                S
compute side captures the request                                      S+2
write performed, the register holds the new value                      E = S+3
broadcast register takes the new value                                 E+1
tiles first sample it, and register the first block computed with it   E+2
tiles' configuration registers take it                                 E+3
``phase_code`` first depends on that block                             after E+13
=====================================================================  ==============

The first block computed with the new value is therefore the one driven on ``eq_data`` with ``eq_valid`` high before edge E+2, which in such a simulation is the sixth ``clk`` edge after A. Blocks registered at E+1 and earlier are computed with the old value all the way through the pipeline. With the latency of 12 cycles, ``phase_code`` after edge E+13 is the first that depends on a block computed with the new value.

The gains act at stage 9, whose registers take the new ``kp`` and ``ki`` at E+1. The first block whose error is scaled with the new gains is therefore the one registered at E-7, and ``phase_code`` first depends on it after edge E+4. The rules under Loop control give the effect of CONTROL and LOAD from the same edge E.

Each access passes both synchronizers twice, so two writes are performed many edges apart, and each takes effect by these rules on its own.

Resets
------

No write is performed inside the compute reset window, because the compute side is held in reset and the link is not ready. A write performed before the window is undone by it. The register file returns to its reset values at edge 4 of the window (edges as in the specification, section Resets), the tiles load the broadcast at every edge that clears them, and the blocks in the pipeline are lost. After the window, ``phase_code`` depends only on blocks accepted from edge m+16 on, and these are computed with the reset values until the next write, which follows the rules above.

A write caught by a fabric reset during its access is performed once or not at all, as given under Fabric reset. If it is performed, it follows the rules above from an edge E that the ports do not show.


Resets during traffic
=====================

Compute reset
-------------

The request link is not ready while the compute reset is seen on the fabric side, and the compute registers return to their reset values. The response link keeps working, so responses already due go out during the window.

A packet is caught when its header has been accepted and its status word has not yet been offered on the response link at the edge where ``compute_reset_seen`` rises. A header accepted at that edge belongs to a caught packet, and a status word offered at that edge is not caught. The decoder keeps the framing of a caught packet.

* A caught write takes the rest of its N data words after the window and discards them. Then exactly one status word with code 3 follows.
* A caught read sends no data word beyond those already offered, then exactly one status word with code 3, which may come inside the window.
* A caught packet with an unknown opcode or an address outside the map also ends with exactly one status word with code 3, after a write's remaining data words.

Accesses that the compute side performed before the window are undone by the reset, so after the window every register is at its reset value, whatever part of a caught write had been performed. Data words a caught read sent before the window may hold values from before the reset. A packet whose status word was already offered is not caught and ends as it would have.

Every ``rst_n`` pulse that at least one ``clk`` edge samples low gives the whole window, at least 12 ``clk`` edges long, and the fabric side always sees it. A pulse that no edge samples has no effect at all.

Fabric reset
------------

The request link is not ready and ``cfg_rsp_valid`` is 0 inside the fabric reset window. Framing restarts, so the first word accepted after the window is a header. Request words accepted before the window and not yet carried out are dropped, while writes already performed stay in effect. A response word pending or offered when the window starts is dropped.

An access open when the fabric reset starts keeps its held address and data, and the compute side performs it at most once. A write caught this way may or may not take effect, and the testbench must accept either. A read caught this way has no visible effect. The compute domain, the loop and ``phase_code`` carry on unaffected.

A fabric reset pulse resets the fabric domain for as many cycles as ``cfg_clk`` edges sampled it low. However short it is, each side of the crossing re-arms only on a partner level seen low after the reset, so the crossing stays in step.

Both resets together act on the link as the fabric reset and on the registers as the compute reset, and no status word is sent for a packet that the fabric reset dropped.

After each reset the first access is handled normally, including one whose header is accepted at the first edge at which the link is ready again.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A load strobe at an edge where the loop would update the same register
     - The load wins. ``integ`` takes INTEG_LOAD and the valid error of that cycle is not integrated, or ``phase`` takes PHASE_LOAD and ``u`` of that cycle is not added. ``prop_r`` and ``u`` update as usual at that edge.
   * - A load of one loop register while the loop is held
     - The loaded register takes its value at E+1. The other keeps its value, whatever ``u`` and the error are.
   * - A load while the loop is held, and release of the hold
     - The load takes effect while held. After release, ``phase`` advances from the loaded values by the update rules.
   * - A read of INTEGRATOR, PHASE, LOCK_ERROR_SUM, LOCK_ABS_SUM, LOCK_WINDOWS or TRACE_STATUS at an edge where it changes
     - The read returns the value before that edge.
   * - A read of TRACE[i] at the edge that writes entry i
     - The read returns the entry as it was before that edge.
   * - A write of LOCK_WINDOW while a window is running
     - The window restarts at E as described under Lock monitor. The running window is lost, and the snapshots and the count of windows stay.
   * - A write of TRACE_CONTROL while armed or capturing
     - Bit 0 set re-arms from entry 0. Bit 0 clear stops, and the entries already written stay.
   * - A write of COEF, THRESHOLD or RADIUS0 to RADIUS2 with blocks in flight
     - Blocks registered in the tiles up to E+1 use the old value and blocks from E+2 the new one. See Configuration changes during traffic.
   * - A write of GAIN with blocks in flight
     - Blocks registered up to E-8 are scaled with the old gains and blocks from E-7 with the new ones. With ``valid9`` low the gains have no effect.
   * - A write of CONTROL with blocks in flight
     - The hold acts on the loop from E+1, on whichever blocks are in it then.
   * - A compute reset after a write of the tile configuration or the gains
     - The write is undone, and every block accepted after the window uses the reset values until the next write.
   * - A write of a read-only register
     - Ignored, status 0.
   * - A read of LOAD
     - Returns 0.
   * - A compute reset during an access, or between two words of a packet
     - The packet is caught. See Compute reset above.
   * - A compute reset while a status word is offered
     - The word stays as it is and is sent, and the packet is not caught.
   * - A short compute reset pulse
     - The whole window or no effect. See Compute reset above.
   * - A fabric reset during an access, or between two words of a packet
     - Framing restarts, the pending response is dropped, and an open write takes effect once or not at all. See Fabric reset above.
   * - Two packets back to back
     - The second packet's accesses start after the last access of the first, and its response follows the first's status word.
