..
   ----------------------------------------------------------------------------
   interface.rst  Ports, transfers and ordering of the Conness-BPU
   ----------------------------------------------------------------------------

##############################
Conness-BPU interface
##############################

1. Ports
========

The ports are grouped by the edge of the block that they enter. Every port
except the key port and ``key_clk`` is synchronous to ``clk``. Input and output
budgets count from the mean clock arrival at the registers.

1.1 North, to the fetch unit and the fetch target queue
-------------------------------------------------------

The north ports are listed in the following table. Every output is driven from
a register, apart from the gating of the valid bits by the registered reset.

=================  ====  =====  ============================================================
Port               Dir   Bits   Meaning
=================  ====  =====  ============================================================
``fetch_valid``    out   1      a block was issued at the last edge
``fetch_tid``      out   1      its thread
``fetch_va``       out   48     its start address
``pred_valid``     out   1      the oldest block of the skid buffer is offered
``pred_ready``     in    1      the fetch target queue takes it at the next edge
``pred_tid``       out   1      thread
``pred_id``        out   5      queue id, returned as ``redir_ckpt`` and in packets
``pred_va``        out   48     block start address
``pred_next_va``   out   48     predicted successor
``pred_branches``  out   8      slots at or after the start with a BTB branch
``pred_taken``     out   8      one-hot end slot, or zero when the block falls through
``ovr_valid``      out   1      an override of an accepted block
``ovr_tid``        out   1      its thread
``ovr_id``         out   5      its queue id
``ovr_taken``      out   8      replaces the block's taken mask
``ovr_va``         out   48     replaces the block's successor
=================  ====  =====  ============================================================

The budgets are 560 ps for every north output and for ``pred_ready``.

1.2 East, from the back end
---------------------------

The east ports are listed in the following table.

=================  ====  =====  ============================================================
Port               Dir   Bits   Meaning
=================  ====  =====  ============================================================
``redir_valid``    in    1      a redirect
``redir_tid``      in    1      its thread
``redir_ckpt``     in    5      queue id of the block that holds the redirecting branch
``redir_va``       in    48     the new fetch address, bits 1:0 must be 0
``upd_valid``      in    1      a packet is offered
``upd_ready``      out   1      a packet is taken at the next edge
``upd_data``       in    128    the packet (specification, Section 8.1)
=================  ====  =====  ============================================================

Redirects have an input budget of 685 ps, the update channel 625 ps in and
out.

1.3 West, key port and scan
---------------------------

The west ports are listed in the following table.

=================  ====  =====  ============================================================
Port               Dir   Bits   Meaning
=================  ====  =====  ============================================================
``key_clk``        in    1      key clock, 500 MHz, asynchronous to ``clk``
``key_rst_n``      in    1      key domain reset, active low, synchronous to ``key_clk``
``key_req``        in    1      four-phase request
``key_tid``        in    1      thread of the key
``key_data``       in    64     the key
``key_ack``        out   1      four-phase acknowledge
``scan_en``        in    1      scan shift enable, held at 0 in functional mode
``scan_in``        in    8      chain inputs
``scan_out``       out   8      chain outputs
=================  ====  =====  ============================================================

The key port has 1.0 ns in and out on ``key_clk``. The scan ports have 5 ns in
shift mode.

1.4 South
---------

``clk`` and ``rst_n`` enter at the middle of the south edge. ``rst_n`` has an
input budget of 625 ps.

2. Transfers
============

2.1 Fetch and predictions
-------------------------

``fetch_valid`` is high for one cycle after every issued block, including
blocks that are later killed. A block is delivered on ``pred_`` when
``pred_valid`` and ``pred_ready`` are both high at an edge. Blocks are
delivered in issue order, each exactly once, whatever ``pred_ready`` does. A
killed block is never delivered.

An override names a block that has already been delivered. The fetch target
queue replaces that block's taken mask with ``ovr_taken`` and its successor
with ``ovr_va``, and drops every younger block of the thread. ``ovr_`` has no
ready, and the queue must take it in the cycle that it is shown. An override
leaves at the third edge after the block's ``fetch_va`` was registered.

2.2 Redirects
-------------

A redirect is taken in every cycle in which ``redir_valid`` is high and the
core is not in reset. It loads the thread's fetch address, whether or not the
thread has a key. The blocks of the thread that were issued before it are
killed at the next edge. A ``pred_`` or ``ovr_`` transfer of the thread in the
redirect's own cycle still takes place, and the fetch target queue must drop
it. For an ``ovr_`` transfer the redirect also cancels the override's queue
cut and history repair, so every block that the fetch target queue keeps stays
live for the redirect and for training (specification, Section 7.3). From the
next cycle on, no ``pred_`` or ``ovr_`` transfer of the thread names a block
issued before the redirect.

2.3 Update channel
------------------

A packet is taken when ``upd_valid`` and ``upd_ready`` are high at an edge.
``upd_ready`` is low in the cycle after a packet is taken, so at most one
packet is taken every second cycle. ``upd_data`` is laid out in Section 8.1 of
the specification.

2.4 Key handshake
-----------------

The key manager raises ``key_req`` with ``key_tid`` and ``key_data`` stable,
and holds them until ``key_ack`` rises. It then lowers ``key_req`` and waits
for ``key_ack`` to fall before the next request. ``key_clk`` may stop while
``key_req`` and ``key_ack`` are both low.

The key-side registers are listed in the following table.

=================  =======  ================================================================
Register           Reset    Next value at each ``key_clk`` edge
=================  =======  ================================================================
``rst_key``        none     ``key_rst_n``
``key_data_q``     none     ``key_data`` when a request is accepted
``key_tid_q``      none     ``key_tid`` when a request is accepted
``req_sent``       0        1 when accepted, 0 when ``key_req`` is low
``ack_sync[1:0]``  ``11``   ``{ack_sync[0], ack_core}`` (two-flop synchronizer)
``key_ack``        0        1 when the next value of ``req_sent`` and ``ack_sync[1]`` are 1
=================  =======  ================================================================

A request is *accepted* at a ``key_clk`` edge when ``rst_key`` and
``key_req`` are high and ``req_sent`` and ``ack_sync[1]`` are low. ``key_ack``
is driven from its own flop, so it cannot pulse. It rises at the edge after
the one at which ``ack_sync[1]`` rises, and falls together with ``req_sent``
at the edge that samples ``key_req`` low.

The core-side registers are listed in the following table. None of them has
a reset of its own. A capture is made in a cycle in which the core is not in
reset, ``req_sync[1]`` is high and ``ack_core`` and ``install_pending`` are
low.

=====================  ================================================================
Register               Next value at each ``clk`` edge
=====================  ================================================================
``req_sync[1:0]``      ``{req_sync[0], req_sent}`` (two-flop synchronizer)
``install_pending``    1 when a capture is made, else 0
``install_tid``        ``key_tid_q`` when a capture is made
``install_key``        ``key_data_q`` when a capture is made
``ack_core``           ``req_sync[1] & (ack_core | rst_core & install_pending)``
=====================  ================================================================

The key is installed for ``install_tid`` at the edge after the capture,
unless the core is in reset in the cycle between, so the key-side registers
reach only the capture registers. ``ack_core`` rises at the edge that installs
the key and falls at the edge after ``req_sync[1]`` is seen low. ``key_ack``
for a request therefore rises only after that request's key has been
installed, at the third ``key_clk`` edge after the install at the earliest.

``key_data_q`` and ``key_tid_q`` change only at acceptance. Acceptance needs
``req_sent`` and ``ack_sync[1]`` low, so it comes after the core has seen the
previous request low and lowered ``ack_core``, or, after a key reset, at
least three ``key_clk`` edges after ``req_sent`` fell. The core reads them only
at a capture, while ``req_sync[1]`` is high and before the request is
acknowledged. Every capture therefore comes more than two ``clk`` periods
after the data registers last changed.

A key reset drops ``req_sent``, clears ``key_ack`` and sets ``ack_sync`` to
``11``, so no request is accepted until the core's acknowledge of any earlier
request has been seen low. A core reset does not reset ``req_sync`` or
``ack_core``, and since no capture is made in reset, ``install_pending`` falls
at the end of its first cycle. A request whose key was captured but not yet
installed is captured again after the reset, then installed and acknowledged.
A request whose key was installed before the reset is acknowledged as usual,
although the reset has cleared the key. A request raised while the core is in
reset is installed in the first cycles after the reset ends. A core reset
never makes the core install one request twice.

3. Ordering where requests meet
===============================

The following table gives the outcome wherever two requests meet on one
address, resource or thread.

============================================  =====================================================================================
Requests that meet                            Outcome
============================================  =====================================================================================
redirect and override of one thread, one      the redirect wins. The override neither fires nor shows on ``ovr_``
cycle
redirect of a thread in the cycle of an       the ``ovr_`` transfer takes place and the fetch target queue drops it. The
``ovr_`` transfer of that thread              override's queue cut, history restore and rebuild are cancelled, and the redirect's
                                              repair acts one cycle later (specification, Section 7.3)
redirect or override against the loop's own   the redirect, then the override, then the loop's address (specification, Section 5.2)
next address
redirect or override of one thread and        both proceed. Their history rebuilds run one cycle apart, thread 0 first
of the other thread, one cycle
override of a block still in the skid buffer  the buffered block is rewritten and the younger buffered blocks of its thread are
                                              dropped. ``ovr_`` is not used
override of a block delivered at that edge    ``ovr_`` carries it in the next cycle
update against predictions on one macro       the update owns two edges, the loop issues no block at them, no override is delayed
two updates on one row                        in packet order. The second rereads the row after the first has rewritten it
update and prediction on the choice table     a packet taken at edge ``p`` writes at edge ``p+5``, and a block issued at that edge
                                              or later predicts from the new counter
install of a key against updates in flight    a packet of the thread in stages U1 to U3 is dropped, a scheduled one completes.
                                              The install's reset of the choice table wins over a training update at the same
                                              edge
install of a key against a redirect           the install wins and the redirect is lost (Section 4)
redirect naming a live entry                  the history is repaired from the entry, younger entries are freed
redirect naming a trained entry               the entry stays live after its own training, so this is the live case
redirect naming a free entry                  the thread restarts with its history cleared and every entry freed
redirects of one thread in consecutive        the second acts on the queue and history that the first has left, so a block
cycles                                        that the first has freed is a free entry
packet naming a free entry                    dropped
packet and redirect of one thread, one cycle  the queue is cut by the redirect first, then the packet is checked against it
core reset alone                              every core port is idle during reset, keys invalid afterwards, 256-cycle sweep
key reset alone                               ``key_ack`` low from the end of the first reset cycle, installed keys kept, core
                                              unaffected
============================================  =====================================================================================

4. Integration notes
====================

The following rules bind the neighbours of the block.

- After a core reset the key manager installs the key of each thread again,
  with requests raised after ``rst_n`` has gone low. A thread predicts only
  with a valid key.
- The key manager requests a rekey only after the thread's back end has
  drained, that is, when the back end holds no block of the thread and every
  training packet of the thread has been taken.
- A thread's starting redirect, after a core reset as after a rekey, is sent
  only after ``key_ack`` has risen for its new key. An install clears the
  thread's fetch address, so a redirect sent before it is lost and the thread
  waits for another redirect.
- A training packet is sent at least four cycles after the ``pred_`` transfer
  of the block that it names.
- The fetch target queue drops a ``pred_`` or ``ovr_`` transfer of a thread in
  the cycle that the back end redirects that thread.
- ``scan_en`` is held at 0 outside scan shift.
