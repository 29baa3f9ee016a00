Register ring node
==================

The ring node (``u_ring``, ``spdm_ring_node``) makes the block node 0 of the
chip's register ring. Its ring side (``u_link``, ``spdm_ring_link``) runs on
``ring_clk`` with the ring reset. It passes other nodes' traffic through,
takes the frames addressed to node 0 and answers them. Its core side
(``u_agent``, ``spdm_ring_agent``) runs on ``clk`` with the core reset and
makes each access on the register bus of the responder control (``u_ctrl``),
which holds the register map. The two sides meet only through one four-phase
request/acknowledge handshake and the registers that hold the request and
its result while the handshake runs.

A trial synthesis of the node alone at the slow corner gave 1,325 cells, 447
of them flip-flops. About a quarter of the flip-flops are the pass-through
line and the port registers, and most of the rest hold the 64-bit data on
each side of the crossing.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - meaning
   * - ``ring_clk``
     - in
     -
     - ring clock, 4.0 ns
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - ring reset, already synchronized (``u_ring_rst_sync``)
   * - ``clk``
     - in
     -
     - core clock, 1.0 ns
   * - ``core_rst_n``
     - in
     - ``clk``
     - core reset, already synchronized (``u_core_rst_sync``)
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - flits from the ring, registered at the port
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - flits to the ring, from registers
   * - ``reg_req``
     - out
     - ``clk``
     - one-cycle pulse: a register access
   * - ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[63:0]``
     - out
     - ``clk``
     - the access, stable from ``reg_req`` until ``reg_ack``
   * - ``reg_ack``
     - in
     - ``clk``
     - pulse: the access is done, in the cycle of ``reg_req`` or later
   * - ``reg_rdata[63:0]``, ``reg_error``
     - in
     - ``clk``
     - read data and refusal, valid with ``reg_ack``

Ring protocol
-------------

Frames
~~~~~~

The frame format and the status bits are given in the interface document.
Here we give how the node finds frames in the flit stream, because a node
that loses track of the frames would take a data flit for a header.

* A cycle with ``ring_in_valid`` low ends any frame.
* A flit with operation 01 is a read request, a frame of one flit.
* A flit with operation 10 is a write header, and the next four flits are
  its data, whatever node it is for.
* A flit with operation 11 is a response header. Up to four data flits
  follow it, and the frame ends at the fourth or at the first idle cycle.
* A flit with operation 00 is a frame of its own.

Reads and writes for node 0 are consumed. Every other flit passes to
``ring_out`` unchanged, exactly seven ``ring_clk`` cycles after it was on
``ring_in``. A consumed flit leaves an idle slot, and an idle slot carries
zero data. A write for node 0 that is cut short by an idle cycle is
discarded without an answer.

Responses
~~~~~~~~~

Each request for node 0 gets one response frame, a header and, for a read,
four data flits, so the length of a response depends only on the request.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - outcome
     - status
     - read data flits
   * - done
     - ``0x001``
     - the register value, most significant flit first
   * - refused by the register block
     - ``0x003``
     - ``reg_rdata`` as returned with the refusal (zero)
   * - abandoned, the core was in reset
     - ``0x004``
     - zero
   * - busy, the request was dropped
     - ``0x008``
     - zero

A response never delays a passing flit. It goes out where the passing
traffic leaves room: it starts only after an idle slot on ``ring_out``, and
the slot after its last flit is kept idle. A write response therefore needs
an idle slot followed by two free ones, and a read response an idle slot
followed by six free ones. That idle slot after every response is what lets
the next node find the end of a response frame (see the rules above), and
we expect every node on the ring to follow the same rule. On a ring that
never leaves such a gap a response waits.

Responses leave in the order in which their requests arrived. A transfer is
open from the request that starts it until the last flit of its response is
on ``ring_out``. A request that arrives while a transfer is open is not
performed and is answered busy, after the open transfer's response. Up to
four responses can wait. A request for node 0 that arrives while four are
waiting is discarded without a response. For example, six reads sent back to back with no idle cycle
give one read that is performed, three busy responses behind it and two
requests with no response at all, because the ring leaves no gap for a
response while the reads arrive.

Requests need no idle cycle between them, and a request that arrives once
the last flit of a response is on ``ring_out`` can start a new transfer.
A request counts from its header flit, so a write whose header comes while
a transfer is open is answered busy. A transfer is open until the
``ring_clk`` edge that puts its response's last flit on ``ring_out``, and a
request whose header is sampled at that edge or later can start a new one.

Latency
~~~~~~~

On a quiet ring, with the register block acknowledging in the cycle after
``reg_req``, the response header leaves 8 ``ring_clk`` cycles after a read
header arrives, and 12 cycles after a write header (four of them are the
write's data flits). These figures are from the ``basic`` test of the unit
tests below. A slower register block adds its own ``clk`` cycles, and the
phase between the clocks moves the figure by up to one ``ring_clk`` cycle.

The crossing
------------

Handshake
~~~~~~~~~

A transfer runs through these steps, each side acting on the other's
signals only after a two-stage synchronizer.

1. The ring side loads ``held_write`` and ``held_addr`` from a request
   header and shifts a write's data flits into ``held_wdata``. It loads them
   only while no transfer is open.
2. One cycle after the frame ends, or later, it raises ``ring_req`` if it
   sees the core out of reset and ``core_ack`` low.
3. The core side sees the request, takes the held request into
   ``reg_write``, ``reg_addr`` and ``reg_wdata``, and pulses ``reg_req``.
4. On ``reg_ack`` it loads ``held_rdata`` and ``held_error``, and raises
   ``core_ack`` one cycle later.
5. The ring side sees the acknowledge, captures the held result into
   ``rsp_data`` and ``rsp_refused``, drops ``ring_req`` and queues the
   response.
6. The core side sees the request low and drops ``core_ack``. The ring side
   starts no transfer until it sees ``core_ack`` low again.

The held data change only while their own request or acknowledge is low,
and they are loaded at least one cycle of their own clock before it rises.

Synchronizers and held data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between the two clocks is one of these. All instance names
are below ``u_ring``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 34

   * - synchronizer
     - input
     - into
     - output, meaning
   * - ``u_req_sync``
     - ``u_link.ring_req``
     - ``clk``
     - ``req_seen``, the ring's request
   * - ``u_ring_alive_sync``
     - ``ring_rst_n`` from ``u_ring_rst_sync``
     - ``clk``
     - ``ring_alive``, the ring is out of reset
   * - ``u_ack_sync``
     - ``u_agent.core_ack``
     - ``ring_clk``
     - ``ack_seen``, the core's acknowledge
   * - ``u_core_alive_sync``
     - ``core_rst_n`` from ``u_core_rst_sync``
     - ``ring_clk``
     - ``core_alive``, the core is out of reset

Each synchronizer is reset by the reset of the domain it synchronizes into.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - held register
     - clock
     - captured by
     - enable from
   * - ``u_link.held_write``, ``u_link.held_addr``, ``u_link.held_wdata``
     - ``ring_clk``
     - ``u_agent.reg_write``, ``u_agent.reg_addr``, ``u_agent.reg_wdata``
     - ``u_req_sync``
   * - ``u_agent.held_rdata``, ``u_agent.held_error``
     - ``clk``
     - ``u_link.rsp_data``, ``u_link.rsp_refused``
     - ``u_ack_sync``

The held registers have no reset. The paths into the first stage of each
synchronizer and from each held register to its capture register must be
bounded to one ``clk`` period (1.0 ns) without clock latency, and need no
hold check. The held data then settle before they are captured, because a
held request is loaded at least 4 ns before ``ring_req`` rises and a held
result 1 ns before ``core_ack`` rises, and each is captured two edges of
the capturing clock after the first synchronizer stage has seen that rise.

Clocks and resets
-----------------

Each side's reset puts it in its idle state. The ring side then has no
transfer, an empty response queue and an empty line, ``ring_out_valid`` and
``ring_req`` are low, and the parser takes no flit until it has seen one
idle cycle on ``ring_in``. The core side is idle with ``core_ack`` and
``reg_req`` low, and it will not take a request before it has seen
``ring_req`` low. The held registers keep their contents.

A reset reaches the logic two edges after it is applied at the port,
because it passes through the reset synchronizer of its domain. Until then
the domain keeps running, at power-on from whatever state its flops came up
in, so a transfer on its ports at the first two edges of a reset is
undefined and must be ignored by the neighbours and the testbench. From all
ones, for example, the SHA port offers a one-beat message of kind 3 until
the second ``clk`` edge. From the third edge on, every valid and ready of
the ``clk`` ports is low, since each is gated by the synchronized reset.
``ring_out_valid`` is a register that is cleared at the third ``ring_clk``
edge, so it is low from the fourth.

A ring reset alone
~~~~~~~~~~~~~~~~~~

Everything on the ring side is lost: flits in the line, waiting responses,
a frame being parsed and the request being offered. A response that was
leaving is cut off and followed by an idle slot. Flits that arrive during
the reset are dropped, and so are the flits after it up to the first idle
cycle, sampled from the second ``ring_clk`` edge after ``ring_rst_n`` rises
at the port, so that the tail of a frame cut by the reset is never parsed as a
header.

The core side sees the ring reset within three ``clk`` cycles. It drops
``core_ack`` and will not take a request until it sees the ring out of
reset with ``ring_req`` low. An access that it has already issued cannot be
cancelled on the register bus, so it is finished and its result dropped.
Such an access was really requested, but its requester has been reset and
is never told.

The first request after the ring reset is served as soon as ``core_ack`` is
seen low, which in practice it already is.

A core reset alone
~~~~~~~~~~~~~~~~~~

The core side returns to idle and ``u_ctrl``, which shares the reset, drops
any access in flight. The ring side sees the reset within three
``ring_clk`` cycles. An open transfer that is waiting to start or waiting
for its acknowledge is abandoned: ``ring_req`` falls and the request is
answered abandoned. While the ring side sees the core in reset, every new
request that finds no transfer open is answered abandoned at once. A write
answered abandoned may or may not have been done, and a request that
arrives up to three ``ring_clk`` cycles after the core reset ends can still
be answered abandoned.

After the reset the core side waits until it sees ``ring_req`` low before it
takes a request. A request left up from before the reset is therefore
never taken, and a write is never repeated.

Both resets
~~~~~~~~~~~

Both sides return to idle and every waiting response is lost. Each reset
must meet its own minimum length, and their order does not matter.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - reset
     - at the node (synchronized)
     - at the port
     - it must cover
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 9 ``clk`` cycles
     - one clean sample by ``u_core_alive_sync``
   * - ``ring_rst_n``
     - 1 ``ring_clk`` cycle (4 ``clk`` cycles)
     - 3 ``ring_clk`` cycles
     - one clean sample by ``u_ring_alive_sync``, and the ring outputs
       reset before the port reset ends

The core reset must be seen by the ring side. If it were missed while
``ring_req`` is up, the ring side would keep waiting for the acknowledge and
the core side, back from its reset, would keep waiting for the request to
fall. A low level of 8 ns, two ``ring_clk`` periods, always holds one
``ring_clk`` edge at least 2 ns from either end, which is a clean sample
even if the other edge goes metastable.

The ring side clears itself in one edge, so one ``ring_clk`` cycle is enough
there. The core side must see the ring reset to drop ``core_ack`` and to
stop taking requests, and a 4 ns level holds at least two ``clk`` edges 1 ns
clear of either end.

At the port each reset needs one cycle more, because its reset synchronizer
samples it and can shorten it by one cycle. The ring reset needs a third
cycle, because the synchronizer delays it by two edges and ``ring_out_valid``
is only cleared on the edge after that. With two cycles the output would be
unknown for one cycle after the port reset ends, which the four-state reset
check showed. The core reset's nine cycles already cover this. Both clocks
must run while a reset is applied.

These lengths hold for a ``ring_clk`` period from two ``clk`` periods up to
4 ns. With a slower ``ring_clk``, ``rst_n`` must also last at least two
``ring_clk`` periods. After a core reset the ring side raises a new request
no sooner than its third ``ring_clk`` edge after the reset ends, more than
8 ns, while the core side needs two ``clk`` cycles to sample ``ring_req``
low. With clocks closer in frequency this margin and the ring reset's
length would have to be derived again.

When events meet
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - events in the same cycle, or overlapping
     - outcome
   * - a request arrives while a transfer is open
     - busy, sent after the open transfer's response
   * - a request arrives while four responses wait
     - discarded, no response
   * - a request arrives while the core is seen in reset and no transfer is
       open
     - abandoned at once
   * - the ring side sees the acknowledge and the core reset in one cycle
     - done, with the held result, because the access was made
   * - the core reset is seen before the acknowledge
     - abandoned
   * - the ring reset comes while the core side waits for ``reg_ack``
     - the access finishes, its result is dropped and no acknowledge is
       raised
   * - the core side first sees the ring reset in the cycle it would take a
       request
     - the request is not taken
   * - a flit for node 0 arrives during the ring reset, or after it before
       an idle cycle
     - dropped, no response
   * - a passing flit and a waiting response compete for a slot
     - the flit passes, the response waits

Verification
------------

The unit tests (``tests/unit/ring/run.sh``) run the node in Verilator with
the project's reset synchronizers in front of it, a model of the register
block with a random acknowledge latency, a ring master and a reference
parser of the flit stream. Every run starts from random flip-flop values.
They check that every passing flit leaves exactly seven cycles later, that
every response is framed by idle slots and answers the oldest request in
order with the right status and data, that every register access belongs to
exactly one request that was not answered busy, and that the register bus
holds its request until ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - test
     - what it runs
   * - ``basic``
     - reads and writes one at a time, refused addresses, acknowledge in
       the same cycle and up to 30 cycles late, the latency figures
   * - ``pass``
     - other nodes' frames, loose flits and response frames whose data look
       like node 0 headers, mixed with node 0 requests
   * - ``busy``
     - groups of back-to-back requests, and the six-read case above
   * - ``core_reset``, ``ring_reset``, ``both_reset``
     - a reset of the node's minimum length (8 ``clk`` cycles or 1
       ``ring_clk`` cycle) started at every 1 ns step of a read and of a
       write, an access in the first cycle after it ends, and one more
       access that must complete
   * - ``random``
     - mixed traffic with resets of random kind and length

The reset tests also check the rules of this chapter inside the node: each
reset is seen by the other side, the acknowledge falls right after the ring
reset is seen, the request falls right after the core reset is seen, and an
acknowledge seen together with the core reset ends as done. They log which
phase of the transfer each reset hit on each side, and every phase is hit.
The simulator models no metastability, so the 1 ns steps and three clock
ratios near 4:1 stand in for it. ``core_reset`` and ``both_reset`` also run
with ``clk`` at 832 ps, where a core reset of 8 cycles is shorter than two
``ring_clk`` periods and the ring side sees about a third of them for a
single ``ring_clk`` cycle. The normal handshake is also run with
``clk`` slower than ``ring_clk`` (with long ring resets only), where
``core_ack`` is still up when the next request is ready. The run of
``run.sh`` at commit 4733efe passed all 95 runs, five seeds of 19 settings.
