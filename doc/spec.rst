..
   ----------------------------------------------------------------------------
   spec.rst  Conness-BPU specification
   ----------------------------------------------------------------------------

###########################
Conness-BPU specification
###########################

1. Design
=========

The Conness-BPU is the branch predictor of one core of a 32-core server
processor. It predicts one fetch block per cycle for two hardware threads and
keys every table index, partial tag and stored target with a 64-bit secret of
the thread, so that one context can neither steer nor read the predictions of
another. It is closed on ASAP7 at 800 MHz at the slow corner (SS, 0.63 V,
100 C) with an aging derate for a ten-year grade.

A fetch block is 32 bytes, aligned, with eight 4-byte instruction slots. A
block starts at the fetch address and ends at its first predicted-taken branch
or at the 32-byte boundary. Slot ``s`` of a block is the instruction at block
address plus ``4*s``. The start slot is ``VA[4:2]``.

The block is one flat level, ``bpu``. The one-cycle next-fetch loop runs
through five macros and the choice table, so no partition boundary may cut it.

The base direction predictor follows the sgshare scheme ("Evaluation of impact
that the selector of sgshare branch predictor has on prediction performance",
Fuse, Ando and Shimada, Sections 2.2 and 4.2). A chooser without history
selects a taken-biased or a not-taken-biased table, and the chooser and the
chosen table train on the outcome. Section 4.2 of that paper shows that history
in the chooser hurts strongly biased branches, so the chooser is indexed by
the address alone. Three tagged tables of longer histories and an indirect
target table refine the base prediction a few cycles later and override it.

1.1 Parameters
--------------

The design has one parameter.

============  =========  =======  ==========================================
Name          Range      Value    Meaning
============  =========  =======  ==========================================
``HIST_LEN``  192..320   192      history bits kept for each thread
============  =========  =======  ==========================================

The value is chosen in Section 14.

1.2 Notation
------------

``VA`` is a 48-bit virtual address. ``t`` is a thread (0 or 1). ``K`` is the
64-bit key of the thread concerned. ``h`` is the global history of a thread,
``h[0]`` its newest bit. ``^`` is exclusive OR, ``{a, b}`` concatenation and
``x[i +: n]`` the ``n`` bits from bit ``i``. Edge ``e`` is a rising edge of
``clk`` and cycle ``e`` is the clock period that follows it. A value
*registered at edge e* is visible in cycle ``e``.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in the following table.

=============  ========  ===========================================================
Clock          Period    Use
=============  ========  ===========================================================
``clk``        1.25 ns   every table, pipeline and port except the key port
``key_clk``    2.0 ns    key port registers, asynchronous to ``clk``
=============  ========  ===========================================================

Both clocks have 40 ps of setup and 10 ps of hold uncertainty. In scan shift
one 100 MHz test clock drives both clock ports.

2.2 Resets
----------

``rst_n`` (active low, synchronous to ``clk``) is registered once
(``rst_core``) before it fans out, and ``key_rst_n`` (synchronous to
``key_clk``) likewise (``rst_key``). Every flip-flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. A domain is *in reset*
in every cycle in which its registered reset is low. Flops with a reset take
their reset value at every edge that ends such a cycle. The first cycle after
a reset is the first cycle in which the registered reset is high, and every
port of the domain is fully functional in that cycle.

While the core domain is in reset, ``upd_ready`` is low, ``fetch_valid``,
``pred_valid`` and ``ovr_valid`` are low, redirects are ignored and no key is
installed. While the key domain is in reset no request is accepted, and
``key_ack`` falls at the edge that ends the first cycle in reset.

A core reset clears both keys and their valid bits, every queue, history,
pipeline stage, the choice table, the allocation counts and the
configuration, resets each bank's BTB victim way to way 0 and the queue
pointers ``head`` and ``tail`` to 0, and then starts the table initialization
of Section 2.3. A key reset alone clears only the key port. The installed keys
stay, a request in flight on the key side is abandoned, and a key already
installed by the core stays installed. Table 2.1 gives the outcome of each
reset in mid-traffic.

Table 2.1 lists what each reset does when it arrives in mid-traffic.

======================  ======================================================  ==============================================
Event                   Core domain                                             Key domain
======================  ======================================================  ==============================================
``rst_n`` alone         all state cleared, keys invalid, tables swept.          request held. ``key_ack`` rises once its key
                        ``req_sync`` and ``ack_core`` are not reset. A key      is installed, before the reset or after it
                        captured but not yet installed is captured again
                        after the reset
``key_rst_n`` alone     unchanged. A request accepted before the reset may      request dropped without ``key_ack``, data
                        still be installed                                      register kept
both                    as ``rst_n`` alone                                      as ``key_rst_n`` alone
======================  ======================================================  ==============================================

After a core reset nothing is predicted until the key manager has installed
the key of a thread and the back end has sent that thread a redirect (Section
7).

2.3 Table initialization
------------------------

No macro has a reset, and predictions must not depend on power-up contents,
so a core reset is followed by a sweep. The counter ``init_count`` (9 bits)
resets to 0. In every cycle in which it is below 256, row ``init_count[7:0]``
of each 256-row macro and, while ``init_count`` is below 64, row
``init_count[5:0]`` of the biased-table macro are written, and the counter
increments. The BTB, tagged and indirect rows are written as zero. The biased
rows are written so that every taken-table counter is ``2'b10`` and every
not-taken-table counter ``2'b01``. The sweep takes 256 cycles. While it runs
no block is issued and ``upd_ready`` is low. Key installs and redirects are
accepted. The metadata queue is not swept, because an entry is written before
it can be read (Section 8.1).

2.4 Modes
---------

The modes are listed in the following table.

==========  =====================================  ==============
Mode        Clocks                                 ``scan_en``
==========  =====================================  ==============
``func``    ``clk`` and ``key_clk``                0
``shift``   100 MHz test clock on both ports       1
==========  =====================================  ==============

3. Interfaces
=============

The ports, their timing and the ordering rules are given in the interface
document (interface.rst). Budgets are counted from the mean clock arrival at
the registers.

4. Tables and formats
=====================

4.1 Keys and index functions
----------------------------

Each table index keeps ``VA[47]`` as its top bit, never keyed, so that user
and kernel code never share an entry. Every other index bit, every partial tag
and every stored target is XORed with a fixed slice of the thread's key.

The key slices are given in the following table.

=====================  ============  =========================================
Use                    Key bits      Width
=====================  ============  =========================================
BTB index              ``K[6:0]``    7
BTB tag                ``K[26:7]``   20
BTB target             ``K[63:25]``  39
choice index           ``K[31:27]``  5
biased index           ``K[39:32]``  8
tagged index           ``K[46:40]``  7 (same slice for all three tables)
tagged tag             ``K[55:47]``  9
indirect index         ``K[62:56]``  7
indirect tag           ``K[13:0]``   14
indirect target        ``K[63:18]``  46
=====================  ============  =========================================

The fold of history ``h`` over ``L`` bits into ``W`` bits is
``F(L, W)[i] = XOR of h[j] for every j < L with j mod W = i``. A block is
indexed with the history of its thread as it stood before the block (Section
7.2). A *restart block* is indexed with ``h = 0``.

The index and tag functions are given in the following table, for a block
that starts at ``VA``.

=========================  ================================================================================
Table                      Function
=========================  ================================================================================
BTB index (8 b)            ``{VA[47], VA[11:5] ^ K[6:0]}``
BTB tag (20 b)             ``VA[31:12] ^ K[26:7]``
choice index (6 b)         ``{VA[47], VA[9:5] ^ K[31:27]}``
biased index (9 b)         ``{VA[47], VA[12:5] ^ h[7:0] ^ K[39:32]}``
tagged ``n`` index (8 b)   ``{VA[47], VA[11:5] ^ VA[18:12] ^ F(L_n, 7) ^ K[46:40]}``
tagged ``n`` tag (9 b)     ``VA[13:5] ^ VA[22:14] ^ F(L_n, 9) ^ K[55:47]``
indirect index (8 b)       ``{VA[47], VA[11:5] ^ F(L_2, 7) ^ K[62:56]}``
indirect tag (14 b)        ``VA[25:12] ^ {5'b0, F(L_2, 9)} ^ K[13:0]``
=========================  ================================================================================

The history lengths are ``L_1 = 16``, ``L_2 = 64`` and ``L_3 = HIST_LEN``.

4.2 BTB
-------

The BTB has two banks of two ways, each way a 256x64 macro. Bank 0 holds
branches in slots 0 to 3 and bank 1 in slots 4 to 7. A row holds one entry,
so a block can find up to two branches in each bank.

The BTB entry is laid out as follows.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
63        valid        entry holds a branch
62        indirect     target is register-indirect
61        conditional  direction is predicted
60:59     slot         slot within the bank (slot = 4 x bank + this field)
58:39     tag          BTB tag, keyed
38:0      target       ``target[40:2] ^ K[63:25]``
========  ===========  =====================================================

A way *hits* when it is valid, its tag equals the block's BTB tag and its slot
is at or after the start slot. If both ways of a bank hit with the same slot,
way 0 is used. The decoded target is
``{VA[47:41], target ^ K[63:25], 2'b00}``, so the upper seven bits come from
the branch's own block.

4.3 Base predictor
------------------

The choice table holds 512 two-bit counters in flops, 64 rows of eight slots,
and resets to ``2'b01``. The biased tables share one 64x256 macro. The 9-bit
biased index selects row ``index[8:3]`` and group ``g = index[2:0]`` of the
row. Group ``g`` is ``row[32*g +: 32]``. The not-taken table counter of slot
``s`` is ``group[2*s +: 2]`` and the taken table counter is
``group[16 + 2*s +: 2]``. For each slot the choice counter's upper bit chooses
the taken table (1) or the not-taken table (0), and the upper bit of the
chosen counter is the base direction.

4.4 Tagged tables
-----------------

Each tagged table is a 256x64 macro whose row holds four entries of 16 bits,
entry ``i`` at ``row[16*i +: 16]``.

The tagged entry is laid out as follows.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
15:13     slot         slot in the block
12:4      tag          tagged tag of the table
3:1       counter      3-bit direction counter, taken when at least 4
0         useful       entry has given a correct override
========  ===========  =====================================================

Entry ``i`` *matches* slot ``s`` when its tag equals the block's tag for the
table and its slot equals ``s``. If several entries of a row match the same
slot, the lowest ``i`` is used. Each row has a useful-reset flag in flops (768
in all). A row whose flag is set reads its useful bits as zero, and its next
rewrite clears them and the flag.

4.5 Indirect target table
-------------------------

The indirect table is a 256x64 macro with one entry per row.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
63        valid        entry holds a target
62:60     slot         slot of the indirect branch
59:46     tag          indirect tag
45:0      target       ``target[47:2] ^ K[63:18]``
========  ===========  =====================================================

4.6 Metadata queue entry
------------------------

The metadata queue is a 64x64 1R1W register file, row ``{t, id}``. Each entry
holds eight bits for each slot ``s`` at ``meta[8*s +: 8]``.

========  ===========  =========================================================
Bits      Field        Meaning
========  ===========  =========================================================
7:5       provider     provider counter as read (0 when no provider)
          counter
4:3       base         chosen biased counter as read
          counter
2         chosen       choice counter's upper bit as read (1: taken table)
1:0       provider     0: base, 1 to 3: tagged table 1 to 3
========  ===========  =========================================================

The provider and provider counter fields are 0 in every slot that the BTB
does not mark as a conditional branch.

The buffer pointer after the block and a restart flag are kept in flops for
each of the 64 entries, because they are needed in the redirect and training
pipelines before the register file could be read.

5. Prediction pipeline
======================

5.1 Issue
---------

A block is *issued* at an edge when a thread is selected in the cycle before.
The block's address is then registered as ``fetch_va``. Thread ``t`` is
*ready* in cycle ``c`` when all of the following hold, each read from
registered state.

- ``fetch_ok[t]``: the thread has a fetch address.
- ``key_ok[t]``: the thread has a valid key, and no install for ``t`` takes
  effect at the next edge.
- ``repairing[t]`` is low, or ``restart[t]`` is high (Section 7.3).
- ``live_count[t] + loop_t < 32``, where ``loop_t`` is 1 if the block issued
  at edge ``c`` is of thread ``t``.
- ``skid_count + loop_any + 1 <= 3``, where ``skid_count`` is the number of
  blocks in the skid buffer in cycle ``c`` and ``loop_any`` is 1 if a block
  was issued at edge ``c``.
- no update reservation covers edge ``c+1`` (Section 8.3), the sweep has ended
  and the core is not in reset.

If both threads are ready, the thread that did not issue the last block is
selected (thread 0 first after reset). If one is ready, it is selected.
Otherwise no block is issued.

5.2 Next address
----------------

The address of the block issued at edge ``c+1`` for thread ``t`` is chosen in
cycle ``c`` in this priority:

1. ``redir_va`` if ``redir_valid`` is high and ``redir_tid`` is ``t``,
2. the override successor if an override of thread ``t`` fires in cycle ``c``,
3. the next address computed by the loop if the block issued at edge ``c`` is
   of thread ``t``,
4. the thread's stored next address.

The same choice, with ``t`` taken over each thread in turn, updates the
stored next address of each thread at edge ``c+1``. A thread's stored address
is updated by the loop only from a block that was not killed (Section 6.3).
Cases 1 and 2 make the issued block a restart block.

5.3 Loop stage
--------------

In cycle ``e``, for the block issued at edge ``e``, the loop evaluates the
four BTB ways, the biased-table row and the choice row (all read with the keyed
indices computed in cycle ``e-1``):

- branch slots: every slot at or after the start slot with a hitting way,
- direction: taken for an unconditional branch, the base direction for a
  conditional one,
- end slot: the first branch slot predicted taken,
- next address: the end slot's decoded BTB target, or the fall-through
  ``{VA[47:5] + 1, 5'b0}`` if there is no end slot.

At edge ``e+1`` the block enters the skid buffer with its thread, queue id,
start address, next address, branch mask (every branch slot) and taken mask
(one-hot end slot, or zero), and the override stage.

5.4 Override stages
-------------------

The tagged and indirect indices of the block issued at edge ``e`` are computed
in cycle ``e`` and read at edge ``e+1``. Each tagged row is compared with the
block's tag for its table in cycle ``e+1``, as it leaves the macro, and the
hits by slot are registered at edge ``e+2`` with the counters of the lowest
matching entries and the table enables that hold in cycle ``e+2``. The
indirect row is registered at edge ``e+2`` with its target already decoded
with the key of the block's thread, and its tag is compared in cycle ``e+2``.
For each branch slot ``s`` that the BTB marks conditional, the provider is the
highest enabled table ``n`` with an entry matching ``s``, and the final
direction is the provider counter's upper bit, or the base direction if there
is no provider. Unconditional slots are taken. The final end slot is the first
branch slot with a final taken direction. If that slot is indirect, the
indirect table is enabled and its entry is valid with an equal tag and slot,
the final successor is the decoded indirect target. Otherwise it is the
decoded BTB target of the final end slot, or the fall-through.

The override *fires* in cycle ``e+2`` when the final end slot or successor
differs from the loop's, the block has not been killed, no redirect of its
thread arrives in cycle ``e+2`` and no install for its thread takes effect at
edge ``e+3``. Its effect is registered at edge ``e+3``:

- If the block has left the skid buffer at or before edge ``e+3``, ``ovr_``
  carries it in cycle ``e+3``.
- Otherwise its skid buffer entry takes the new next address and taken mask,
  and no ``ovr_`` transfer is made.
- Thread ``t`` is steered to the successor as by a redirect that names the
  block's entry, and the younger blocks of ``t`` are killed.

The metadata of the block (Section 4.6) is written to the queue at edge
``e+3``, whether or not the block was killed after it was allocated.

6. Skid buffer and kills
========================

6.1 Skid buffer
---------------

The skid buffer holds three blocks in order. The oldest drives ``pred_``.
``pred_ready`` is used unregistered to remove that block at the edge. The
issue rule of Section 5.1 guarantees that a block leaving the loop always finds
room, so no prediction is lost and none is repeated.

6.2 Thread state
----------------

Each thread has the following registered state besides its key.

=================  ==================================================================
Register           Meaning
=================  ==================================================================
``fetch_ok``       the thread has a fetch address
``next_va``        the thread's stored next address
``restart``        the next block of the thread is a restart block
``repairing``      the thread waits for its history repair
``head, tail``     6-bit queue pointers, reset to 0, ``live_count = tail - head``
=================  ==================================================================

6.3 Kills
---------

A *killed* block is never delivered and does not update the thread's stored
next address. A block killed in the loop stage is never allocated a queue
entry. Kills take effect at the edge after the event.

The kills of each event are listed in the following table.

========================  =====================================================================================
Event in cycle ``c``      Blocks of thread ``t`` killed at edge ``c+1``
========================  =====================================================================================
redirect of ``t``         in the loop stage, both override stages and the skid buffer
override of block ``B``   in the loop stage and first override stage, and those after ``B`` in the skid buffer
install of a key for t    in the loop stage, both override stages and the skid buffer
========================  =====================================================================================

The redirect's kill uses only ``redir_valid`` and ``redir_tid``. A ``pred_``
or ``ovr_`` transfer of thread ``t`` that is shown in cycle ``c`` still takes
place.

7. Keys, history and repair
===========================

7.1 Keys and rekey
------------------

The key handshake is described in the interface document. An install of key
``k`` for thread ``t`` at an edge sets ``K[t] = k`` and the key's valid bit,
and at the same edge clears ``fetch_ok[t]``, ``restart[t]`` and
``repairing[t]``, frees every queue entry of ``t`` (``head = tail``), clears
the history of ``t``, kills the blocks of ``t`` (Table 6.3), cancels a repair
of ``t`` in progress and resets every choice counter to ``2'b01``, because the
choice table is shared by both threads. This reset wins over a training update
of the choice table at the same edge. SRAM contents stay, and the new key
makes them unreachable. The next redirect of ``t`` starts the thread again.

7.2 History
-----------

Each thread has a circular buffer of ``S = HIST_LEN + 32`` path bits and a
pointer to its newest bit. When a block of ``t`` that is not a restart block
leaves the loop stage, its path bit ``pb(VA) = XOR of VA[20:2]`` is written
after the newest bit. The queue entry of every block keeps the pointer as it
stands after the block. The buffer keeps ``HIST_LEN`` bits before the oldest
live entry of the thread, because at most 32 younger blocks can be written
after it.

The bit of a block killed in the loop stage is written too, so that the
redirect never reaches the buffer's write enables in its arrival cycle. This is
invisible at the ports: every kill is followed by a restore or a clear before a
later block of the thread reads the history, a restart block uses ``h = 0``,
and the bit lands beyond the window of every live entry, since the issue rule
keeps at most 32 blocks of a thread live or in the loop.

Each thread also keeps the folds ``F(L_n, 7)`` and ``F(L_n, 9)`` for
``n = 1, 2, 3`` and ``h[7:0]``, updated together with the buffer.

7.3 Redirect and override repair
--------------------------------

A redirect or a fired override is a *restart request* ``(t, X, va)``, where
``X`` is ``redir_ckpt`` or the overridden block's id. Each request is
registered at the edge after its cycle, say ``r``, and an install for the
thread at edge ``r`` drops it. A redirect and an override of the same thread
in the same cycle leave only the redirect. A redirect of the thread in cycle
``r`` of an override's request, which is the cycle of the ``ovr_`` transfer
when the block has been delivered, cancels that request as well. Its queue
cut, history restore and rebuild do not take place, and the redirect's own
request acts one cycle later. The block of the thread in the loop stage in
cycle ``r``, which the redirect kills, then writes no entry pointer or restart
flag: the position after the request's cut can be a live entry once the cut
is cancelled. In cycle ``r``:

- ``X`` is *live* when ``(X - head[4:0]) mod 32 < live_count``.
- At edge ``r+1`` the queue is cut: if ``X`` is live, ``tail`` becomes the
  position after ``X``. Otherwise every entry is freed (``head = tail``).
- At edge ``r+1`` the history is restored: if ``X`` is live, its pointer is
  restored and ``pb(va)`` is written after it. Otherwise the buffer is cleared
  and ``pb(va)`` becomes its only bit.
- The folds are rebuilt from the buffer. One rebuild starts per cycle. A
  thread is eligible from the cycle after its latest request until its
  rebuild starts, and thread 0 starts first when both are eligible. The folds
  load at the second edge after the start, when ``repairing[t]`` clears, so at
  edge ``r+3`` for a rebuild that starts in cycle ``r+1``.

A request sets ``restart[t]``, ``fetch_ok[t]`` and ``repairing[t]`` at edge
``r``. The restart block is issued as soon as its thread is selected, as
early as edge ``r`` itself through the next-address priority of Section 5.2,
and clears ``restart[t]`` at its issue edge (at edge ``r`` the issue wins, so
``restart[t]`` stays low). It may issue while
``repairing[t]`` is high, because it uses no history, but the next block of
``t`` waits for the rebuild and so uses the repaired history. A new request of
``t`` cancels a rebuild of ``t`` still in progress and starts its own.

7.4 Queue allocation
--------------------

A block issued at edge ``e`` that is not killed in the loop stage is allocated
the entry at ``tail`` (after any cut in cycle ``e``) at edge ``e+1``. Its id
is that position.

8. Update pipeline
==================

8.1 Packets
-----------

``upd_ready`` is high in a cycle when the core is not in reset, the sweep has
ended and no packet was taken in the previous cycle, so packets are taken at
most every second cycle. A packet taken at edge ``p`` passes stages U1 (cycle
``p``), U2, U3 and is scheduled at edge ``p+3``. A training packet must be
taken at least four cycles after the ``pred_`` transfer of the block it names.

The packet kinds are given in the following table.

==============  ============================================================
``[127:126]``   Kind
==============  ============================================================
``2'b00``       training (also frees entries)
``2'b10``       configuration
``2'b01, 11``   reserved, taken and ignored
==============  ============================================================

The training packet is laid out as follows.

==========  ===============  ==========================================================
Bits        Field            Meaning
==========  ===============  ==========================================================
125         tid              thread
124:120     id               queue id of the block (its ``pred_id``)
119:74      va               block start address ``VA[47:2]``
73:66       conditional      slots of executed conditional branches
65          taken            a branch in the block was taken
64:62       taken slot       its slot
61          indirect         the taken branch is indirect
60          conditional br.  the taken branch is conditional
59:14       target           the taken branch's target ``[47:2]``
13          write BTB        the taken branch's entry must be written
12:0        reserved         ignored
==========  ===============  ==========================================================

The configuration packet is laid out as follows.

==========  ===============  ==========================================================
Bits        Field            Meaning
==========  ===============  ==========================================================
125         enable indirect  reset value 1
124:122     enable tagged    tables 3, 2, 1, reset value 1
121         useful reset     sets every row flag
120:115     thresholds       allocation thresholds of tables 3, 2, 1, 2 bits each, reset 0
114:0       reserved         ignored
==========  ===============  ==========================================================

8.2 Training
------------

In U1 the packet's entry ``X`` of thread ``t`` is checked against the queue
(after a cut in the same cycle). A packet that names a free entry is dropped.
Otherwise at edge ``p+1`` every entry older than ``X`` is freed
(``head = X``); ``X`` itself stays live. The pointer and restart flag of ``X`` are
read in U1, the metadata and the buffer of ``t`` as it stands in cycle
``p+1`` (U2) give the history before ``X`` (``h = 0`` for a restart block),
and the indices and tags are computed in U3 with the key of ``t`` as it stands
in cycle ``p+2``. A rekey of
``t`` at edges ``p+1`` to ``p+3`` drops the packet.

For each slot ``s`` of the conditional mask the outcome ``o`` is 1 when the
packet's taken bit is set and its taken slot is ``s``. With the metadata of
``s`` the prediction was ``pred = provider counter >= 4`` with a provider,
else ``base counter >= 2``.

The rows that change are decided from the packet and the metadata alone:

- Biased row: the chosen counter of ``s`` moves toward ``o`` (saturating) for
  each ``s``. The row is rewritten if any chosen counter as read would change.
- Choice table: each choice counter of ``s`` moves toward ``o`` at edge
  ``p+5``. It needs no slot.
- Provider ``n`` (if still enabled): at the merge the first entry of the
  reread row that matches ``s`` takes the update, and nothing changes if none
  matches. Its counter moves toward ``o``, and its useful bit is set
  when ``pred == o`` and the base prediction (``base counter >= 2``) differs
  from ``o``. Row ``n`` is rewritten if the counter as read would change or the
  useful bit is set.
- Allocation: for the lowest slot ``s`` with ``pred != o`` and a provider
  below 3, table ``n = provider + 1`` is chosen if enabled. Its allocation
  count is compared with its threshold: if the count is at least the
  threshold, row ``n`` is rewritten with an allocation and the count clears.
  Otherwise the count increments. At the merge the victim is the first entry
  whose useful bit is zero in the reread row after the flag, before this
  packet's provider updates. It is replaced by slot ``s``, the table's tag, a
  counter of 4 if ``o`` else 3 and useful 0, even if a provider update falls
  on it. If there is none, the row is written back unchanged except for the
  flag.
- BTB: with the taken and write-BTB bits, the entry of the taken slot is
  written in bank ``slot[2]``: into the way that is valid with an equal tag
  and slot, else an invalid way (way 0 first), else the bank's victim way,
  which then toggles.
- Indirect: with the taken, write-BTB and indirect bits and the table enabled,
  the indirect row is overwritten with the branch's slot, tag and target.

A configuration packet sets the enables and thresholds at edge ``p+3`` and the
row flags at edge ``p+6``, the edge at which a training packet in its place
would rewrite its tagged rows, so that it is ordered with training.

8.3 Reread and rewrite
----------------------

A packet that rewrites at least one row reserves edges ``p+4`` and ``p+5``, at
which no block is issued. The BTB and biased rows are reread at edge ``p+4``,
merged in cycle ``p+4`` and rewritten at edge ``p+5``. The tagged and indirect
rows are reread at edge ``p+5`` and rewritten at edge ``p+6``. Every merge
starts from the reread row, so two packets that change one row take effect in
order. A block issued at edge ``p+3`` reads the tagged tables at ``p+4`` and
one issued at ``p+6`` at ``p+7``, so no override is delayed.

8.4 Throughput
--------------

One block is issued per cycle while a thread is ready, less the two edges
reserved by each packet that rewrites a row. The workload run of the testbench
prints ``FIGURE cycles``, ``FIGURE predictions`` (blocks issued),
``FIGURE row_rewrites`` and ``FIGURE updates`` over its measured window.
``row_rewrites`` counts the table rows that training rewrites, each BTB,
biased, tagged or indirect row once, as the hand-off sheet counts "two slots
per row that training rewrites". The locked goals hold
``cycles - predictions - 2 x row_rewrites <= 0`` and
``cycles - 2 x updates <= 1``.

9. Timing budgets
=================

9.1 Next-fetch loop
-------------------

The loop starts at the clock pins of the four BTB macros and the biased-table
macro, at the choice-table flops and at the registered selects of the choice
row and the biased group. It ends one cycle later at the address pins of the
same macros and at the registers of the next block (``fetch_va``, the BTB tag
and those selects). The budget at the slow corner is derived in the following
table.

====================================================================  ========
Item                                                                  ps
====================================================================  ========
Period                                                                1250
Setup uncertainty                                                     40
Macro clock to output, 218 x 1.10 typical-view derate x 1.06 aging    254
Macro address setup, 50 x 1.10                                        55
Clock skew between the loop's macros (design target)                  30
Left for logic and wire                                               871
====================================================================  ========

The loop logic is the BTB tag compare against the registered keyed tag, the
direction select, an eight-slot priority, the target select, the four-way
next-address mux, the key XOR into the index and the address mux of each macro
wrapper, whose select comes from flops. The choice counters and the biased
group are read through one-hot selects that are decoded from the next block's
index ahead of their registers, so the read is AND-OR levels alone and the
decode sits at the end of the loop beside the key XOR. The low half of the
choice select has a copy for each slot and the group select a copy for each
bank, which keeps the fan-out of every select bit small. Everything else that
enters the index (thread, history bits, key slices) is registered or computed
from registered state in parallel. The fall-through address is computed from
``fetch_va`` beside the loop, so the last mux takes it without a carry chain.

9.2 Redirect
------------

The redirect arrives 685 ps after the mean clock arrival. The override, loop
and stored addresses are merged in one AND-OR level ahead of it, so
``redir_va`` passes one mux and the key XOR to the BTB and choice indices. A
redirected block is a restart block with ``h = 0``, so its biased index is
formed from ``redir_va`` and the key alone and taken in the last mux, past the
history term. The choice and group selects add their decoders ahead of their
registers. ``redir_valid`` and ``redir_tid`` drive the select of the redirect
mux across its whole width. The budget is derived in the following table.

=================================================================  ========
Item                                                               ps
=================================================================  ========
Period                                                             1250
Input delay                                                        685
Setup uncertainty                                                  40
Macro address setup, 50 x 1.10                                     55
Clock skew, loop macro against the mean arrival                    30
Clock OCV on the unshared tree, about 16 ps per 100 ps             16
Left for port buffer, mux, XOR and about 90 um of wire             424
=================================================================  ========

A macro at the sign-off bound of 5% of the period (62.5 ps) leaves about
390 ps. The redirect entry logic is placed in the loop channel nearest the
east edge.

9.3 Override
------------

The override is registered at the third edge after ``fetch_va``, one cycle
inside the four-cycle limit of the hand-off sheet. The tag compares of the
tagged tables sit in cycle ``e+1`` right after the macros, and the indirect
target is decoded with the key ahead of the edge ``e+2`` register, so the
second stage starts from flops and holds no key select. Its decision also
enters the next-address mux, so cycle ``e+2`` is kept to the provider select,
the direction, one eight-slot priority, the indirect tag compare and the
comparison with the loop's prediction. That comparison needs only the
directions up to the loop's end slot and, where that slot is an indirect
branch that the indirect table serves, the indirect target against the loop's
successor. With the end slot unchanged the loop took the same BTB target or
fall-through, so this equals the comparison of Section 5.4.

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle of 1.6:1 with the long side north. It is sized for
56% utilization, standard cells and macros over the core, at the synthesized
netlist, because every core of the chip repeats this area. The floorplan script
computes the core from the synthesized cell area and prints the derivation,
and then places the frozen outline (``DIE_OUTLINE`` in the flow settings), so
a later netlist changes only the utilization.
The macro area is 8 x 702.2 + 1556.1 + 234.1 = 7408 um2.

The derivation for the frozen netlist (run r05, ``HIST_LEN`` 192) is given in
the following table.

====================================  ====================
Item                                  Value
====================================  ====================
Standard cells (44,419)               5,503.7 um2
Macros (10)                           7,408.1 um2
Core at 56%                           23,056.7 um2
Core, whole rows and sites            193.536 x 119.340 um
Margin, eight rows                    2.160 um
Die                                   197.856 x 123.660 um
Die area                              24,466.9 um2
====================================  ====================

The columns take 4 x 16.72 + 33.25 = 100.13 um of the core width, and the
channels share the rest in the ratio 20 : 20 : 28 : 12 of the first
arrangement. The override and history channels are 23.3 um, the loop channel
32.7 um and the base channel 14.0 um. This outline is frozen with the RTL.

10.2 Macro arrangement
----------------------

Every macro pin lies on the west edge of the macro on M4, so the macros are
mirrored to face their pins into channels. The macros sit flush with the north
edge in two rows, in the groups of the following table, west to east.

==========  =======================================================  ==============================================
Group       Macros and pin edge                                      Channel between the pin edges
==========  =======================================================  ==============================================
Override    tagged 1 over tagged 2 facing east, tagged 3 over the    override logic and merge slices
            indirect table facing west
Gap         none                                                     history logic, so that no two columns abut
Loop        BTB bank 0 ways facing east, bank 1 ways facing west     loop logic, choice table, redirect entry,
                                                                     fetch register
Base        biased-table macro facing west, east of bank 1           counter select and its merge slice
==========  =======================================================  ==============================================

The south band holds the rest of the history unit, the update pipeline and
the metadata queue (facing west) at the east, and the key unit at the west.

10.3 Pins
---------

North pins lie over the loop channel. Redirect pins are on the north half of
the east edge and update pins on its south half. Key and scan pins are on the
south part of the west edge, and ``clk`` and ``rst_n`` at the middle of the
south edge.

11. Power grid and IR drop
==========================

Signals route on M1 to M7, and M8 and M9 carry power. Power is fed from the
package bumps, one VDD and one VSS bump per 50 x 50 um tile counted from the
die's lower-left corner, each a 16 um landing on the M9 straps. These landings
are the feed points of the sign-off configuration (``sources`` in
``signoff/bpu.toml``, written by ``make bump-sources``). The die is 123.7 um
tall, so the top row of tiles, above y = 100 um, has no bumps of its own.

The grid layers are given in the following table.

=========  =====================================================  ==========
Layer      Straps                                                 Pitch (um)
=========  =====================================================  ==========
M1, M2     cell rails                                             0.54
M5         0.12 um, upright, crossing the macros' M4 rails        2.7
M5         0.12 um over each macro (macro grid)                   1.08
M6         0.288 um, across                                       5.4
M7         0.544 um, upright, doubled over the macro columns      12.5
M8         2.0 um, across, VDD first 2.5 um above the core edge   6.25
M9         2.0 um, upright, block pins                            6.25
=========  =====================================================  ==========

M8 and M9 are thin, so they run a VDD and VSS pair every 6.25 um at the
deck's widest strap, and every bump landing covers straps of its own net. The
register file in the south-east corner draws the most current per area, so
it is centred between a VDD and a VSS bump and has one more M7 VSS strap.
The M6 to M7 vias keep the deck's 45 nm cut spacing, which puts 21 cuts in
each crossing.

The static drop is held to 2% per rail, with 3 mW for each 256x64 macro,
4 mW for the 64x256 macro and 2 mW for the register file, added to the
macros' own Liberty power. The flow's estimate (``make ir``,
``flow/ir_estimate.tcl``) takes Liberty power at the slow corner with an
activity of 0.1 and the bump landings above. On the clock-tree database of run
r06 it gives 0.96% on VDD and 1.11% on VSS, worst at the register file (VDD)
and at the north-west tagged table (VSS). It rests on the typical-only macro views and is
an estimate. The current under each bump tile is given in the following
table, which the estimate generates.

.. literalinclude:: ../flow/bump_tiles.txt

12. Clock and scan
==================

12.1 Clock tree
---------------

The clock enters at the middle of the south edge. The trunk, from the root
down to the last buffer level, is routed on M5 to M7 by a non-default rule of
double spacing and a layer restriction, and only leaf nets use lower
layers. Pin access is the via stack and the wire within 1 um of a cell or
macro clock pin, and no other trunk wire may lie below M5. The loop's macros
lie within 30 ps of the mean register arrival, and every port register and
macro within 5% of the period. Clock slew must stay within 70 ps at every
corner, the limit that both SDCs set on clock paths (``set_max_transition
-clock_path``). OpenSTA keeps that limit but its slew checks do not apply
it, so repair and the sessions' violation counts judge clock pins at the
120 ps design limit. The ECO and the last hold round mend clock nets over
63 ps on extracted wires, 90% of the SDC's clock-path limit, and the
project's own check (scripts/clock_slew.py) times every pin on a clock path
of the final layout at SS, TT and FF in both modes against it. The
global-route stage mends only clock nets over 120 ps on its estimate,
because each repeater or larger driver there moves the arrival of the
macros and clock gates behind it against the register mean. In run r43
every one of 9,735 clock-path pins is within the limit (61.2 ps at SS,
runs/r43_routing_mend.rst).

The tree builder would give the macros a tree of their own, balanced apart
from the registers, so their clock pins are taken off the net before the tree
is built. After it, each macro clock pin gets a driver of its own beside the
pin, fed from the trunk net whose arrival lands nearest the mean register
arrival, with small buffers ahead of the driver for a pin that is still early.
Ungated registers that the tree leaves more than 30 ps after the mean are fed
in the same way. Leaf nets whose clock pin slew exceeds 50 ps are split by
position into groups about 30 um across, and delay buffers that the builder
added beyond the mean are taken out.

The tree stage judges the tree on placement estimates with M5 wire, which
misses how the route draws it. The routed trunk runs up to 2.4 times its
Steiner length around the power straps and the signal demand on M5 and M6,
and leaf nets take M2 to M4, so gated branches with long trunk nets end late.
In r11 the branch of the key unit's thread 0 gate read +36.6 ps from the mean
register arrival after the tree, +100.1 ps at global route and +78.4 ps after
the detailed route. The global-route estimate ranks the branches as the
routed wires do, on the pessimistic side, so the clock is corrected there,
before the detailed route draws it with the trunk rule. The trunk rule is
first narrowed to each layer's own width, which the detailed router draws and
the estimate follows. Then, with each group of edits routed again before the
next reading:

- a clock gate whose branch ends more than 55 ps after the mean arrival at
  SS is moved onto the input net of the buffer that drives it, provided its
  earliest register then stays within 55 ps before the mean;
- a clock net with a load pin over 84 ps at SS (1.2 times the clock-path
  limit, the estimate's excess over the routed slew on clock nets) gets a
  repeater of its driver's type halfway to its loads more than 50 um away,
  or, with none that far, a repeater for the half of its loads without the
  worst pin (split at the widest gap), or else the next larger driver; a
  clock gate keeps its size, and its repeaters are BUFx12 cells of its
  flavour;
- the leaf driver of a register more than 50 ps after the mean, and the
  buffer that feeds it, take the next larger size.

The slews of data nets are then repaired with a margin of 25% of the limit.
Over the data pins at 90 ps and more in r11, the routed slew was 1.075 times
the global-route estimate at the median and 1.302 times at the 99th
percentile, so the limit holds on the routed wires below 120 / 1.302 = 92 ps
by estimate.

Setup is then repaired, and after the incremental route of the repairs'
nets the stage repairs slews and setup a second time on those routes, setup
to a margin of 20 ps. The first repair judges its new nets before they are
routed: in run r25b it ended at -5.9 ps and the stage then read -87.7 ps,
with one new net from the fetch loop to the history at 80.3 ps of wire
delay. In run r26 the stage read met after both repairs.

The global router takes off the M6 tracks inside a power strap but not those
within a wire's half width and spacing of it. It counted two to four tracks
free in the gcell rows of each VDD and VSS strap pair, where one fits at the
normal spacing and none at the trunk rule's double spacing, and the detailed
router then drew those trunk runs on M4 under the straps. In r11, 64 of the
114 um of horizontal trunk wire below M5 beyond pin access lay within 0.15 um
of a strap pair. The M6 capacity over each strap, widened by 0.08 um on each
side, is therefore kept back from the global router.

That kept-back capacity leaves no M6 track for a trunk wire in the two gcell
rows under each strap pair. The global router routes in two dimensions first
and gives the layers after, so a trunk net whose pins all lie in such a row
ran along it, found no M6 there and was given M4 below its layer range. In
run r13 the global route gave 8 trunk nets 111.7 um of M4 guides (the root
nets of two history word clocks, 38.8 and 25.7 um) and took the rule off 17
trunk nets to remove overflow, and the detailed router drew those runs on
M4. Before the global route, each cell on a trunk net with a trunk pin in
those rows is therefore moved to the nearest row outside them at the same x,
onto sites that no fixed cell and no cell moved before it takes, and is
held (FIRM) while the placement is legalised, so that its neighbours give
way; cells that the legaliser pushes into those rows are moved in the next
round, six rounds at most, and the moved cells are then released
(flow/trunk_rows.tcl). The same runs again inside the last incremental
route of the stage, after the clock edits and repairs. In r17 the first
pass moved 462 cells in four rounds and left none, and the second moved 2;
without the hold (r15, r16) the legaliser put 170 of 393 back. The global
route still gives a few trunk nets M4 guides where their horizontal runs
fall in those rows (r17: 66.7 um on 2 nets), and the detailed route draws
them on M4; the ECO's full reroute took r17's back to M5 to M7. Without the
kept-back capacity the global route gives no trunk guide below M5 either,
but the detailed router then finds the rows full and draws the runs on M4,
as in r11. The ECO stage moves no cell for this.

The ECO stage on the routed database reads the extracted wires and makes the
same clock edits where those still miss, with a bound of 63 ps at a clock
load pin (90% of the clock-path limit, which leaves 7 ps for the hold round
and the trunk stage that route clock nets again) and 55 ps for a late
branch, and splits a leaf whose clock pin slew
exceeds 65 ps at SS into groups 15 um across. A clock net with a slow load
pin there first gets a larger driver, read on the extracted wires, and a
repeater only where no larger driver brings the pin within the bound: in
run r26 the ECO's repeater on one such net (105.3 ps) put a stage ahead of
every word gate of thread 0's history and moved those registers about 19 ps
later, to 67.9 ps after the mean at sign-off, where a BUFx12 driver read
92.9 ps on the same wires. Every signal wire is removed
before the repairs, and after the incremental global route the detailed
router routes those nets from their global-route guides, as in the route
stage, clock nets included. With ``ECO_KEEP_CLOCK_WIRES`` set, clock nets
that the stage leaves as they were keep their wires; in run r13 that route
ended with one marker after twenty passes and the full reroute with none
after twelve, so the setting is off. Routing
only the touched signal nets, with the other nets' wires kept and their
guides cleared, stalled at 2,439 markers in run r10, since the router cannot
reroute a net that has no guide.

The port budgets count from the register nearest the mean clock arrival
(Section 13), and each session that reads the constraints chooses it on the
wires it has. The written SDCs keep the register chosen at the tree stage,
which in run r14 lay 13.6 ps before the sign-off's mean, so the ECO stage
reads the constraints again on the extracted routed wires before it
repairs. On r14's routed database the redirect inputs then read -16.4 ps
against -0.7 ps with the old register.

The stage's repairs time the nets they do not change on the extracted wires
and estimate each net they change from its placement. Slews are repaired with
a margin of 15%: over the data pins at 90 ps and more, r11's slews after the
full reroute were 1.005 times those of the first route at the median and
1.177 times at the 99th percentile. Setup is repaired to a 20 ps margin,
which the hold repair keeps, and without buffer removal. In r10 the repairs
ran with no estimate set, so that each new or changed net counted no wire,
and +0.2 ps at repair became -56.3 ps after the reroute; in r11 the same stage
with estimates read +20.1 ps at repair and +9.1 ps after the reroute
(runs/r11_signoff.rst).

A trim stage after the ECO, which routed only the nets it touched, did not
converge beside the clock nets in run r12 (runs/r12_trim.rst) and is
removed; its clock edits are those of the global-route stage and the ECO
above.

The ECO stage ends with a last round on its own routed wires, which takes
back the spread of the full reroute. It reads the parasitics extracted after
that route and repairs, where they show a miss, the slew and capacitance
limits (with no margin, on the wires as drawn), setup and then hold to the
5 ps margin. Before those repairs it resizes, on the same extracted wires,
the buffer that drives each clock net with a load pin still over the ECO's
63 ps bound, to the first larger size that brings the pin within it or
else the size that reads the lowest, in two rounds, and adds no repeater,
so that the tree keeps its stages. Nets that the round does not change keep their extracted values
and their wires, and only the changed nets are routed again, from new
global-route guides, while every net keeps its guides. With the other wires
in place the detailed router can stop with DRT-1231 on a pin that has no
access point. The make rule then lists the pin and routes again with that
pin's net removed as well, and a pin listed twice also frees the nets of the
cells within 2 um, up to eight sessions. On r17's ECO database (run r18) the
round read hold -6.9 ps at SS and -11.4 ps at FF, added 34 hold buffers,
stopped once on the SE pin of ``u_fetch_loop/g_thread[0].fetch_ok_q``, routed
clean at the second session in 20 minutes and met hold at both corners on
its own extraction (runs/r18_hold_round.rst).

The route ends with a stage that draws the clock-trunk nets again
(flow/trunk_route.tcl) on the database of the last hold round. Its list
(scripts/trunk_reroute_nets.py) holds each trunk net with wire below M5
beyond pin access, the trunk nets with M5 or M6 wire within 0.6 um of those
pieces, and every other net with M5 or M6 wire there, except nets with a
port, which keep their wires. The listed nets lose their wires. The first
detailed route draws the trunk nets alone: the other listed nets have their
pins disconnected and their guides kept aside for it, and get both back for
the second detailed route, which draws them round the new trunk wires. The
detailed router weighs a trunk net like any other net, so where signal wire
holds the M5 or M6 tracks of a trunk guide it takes a hop down to M4 or M3
rather than rip that wire up. Nets marked special in place of the
disconnected pins stopped the router (DRT-0218 on their guides, and,
without the guides, a crash while the pins' access points were written
back), and a net with a port cannot be disconnected, since the router reads
every port's net.

Before the first pass, the trunk nets' own guides below M5 beyond the
gcells of their pins are lifted two layers (M4 to M6, M3 to M5), one gcell
wider across their direction, with the old layer and the layer between kept
in their end gcells (flow/trunk_guides.tcl). The first global route gives
the trunk no such guide, but the incremental routes after the clock edits
of the global-route stage do: r29's database after the first route holds
none, and after the edits 76.4 um of M4 guides beyond one gcell on 10 trunk
nets (r26: 62.7 um), among them the nets above which clock gates were
moved. The detailed router follows them: 45.98 of r29's 116.27 um of trunk
wire below M5 beyond pin access lay on the net's own guide (r26: 16.30 of
101.27 um).

The second pass runs with every trunk wire FIXED (flow/wire_type.tcl
writes each wire again with its paths FIXED, and ROUTED after the pass), so
that the router neither rips up nor redraws the trunk wires of the first
pass while it draws the other nets round them. A trunk wire that the
router writes again all the same is listed, with whether its shapes
changed.

On r29's hold-round database the stage without the lift (run r32) listed
231 trunk nets and 1,367 other nets and left 101.05 um and 300 vias below
M5 beyond pin access on 84 nets, 45.79 um of it on the net's own guide;
with the lift (run r33) it left 56.06 um and 304 vias on 85 nets, 1.82 um
on the net's own guide. In r33 the second pass had redrawn trunk wires of
the first, which had drawn 50.43 um and 287 vias on 81 nets (run r36);
with the trunk wires FIXED the second pass, run in a session of its own on
the database written after the first, left them as drawn (run r37, 50.43
um and 287 vias). Every pass ended with no violation, and the stage's
own timing report on its extraction reads setup and hold met in r32 and
r33. Run r31, the whole flow with the stage without the lift, repeated r29
up to the stage and ended at 101.05 um and 300 vias on 84 nets. Run r38,
the whole flow with the lift and the FIXED wires, repeated r29 up to the
stage, which stopped after its second pass because the router had written
one trunk wire again (``delaynet_43_clk``); the stage now lists such wires
instead of stopping. Run r39, that stage and the later ones on r38's
build, listed all 578 trunk wires as written again, 19 with new shapes, and
ended at r33's 56.06 um and 304 vias: with both passes in one session the
router does not hold the FIXED wires, so each pass runs in an OpenROAD
session of its own, the first writing its database for the second.

The router counts no violation of its own at the end of the second pass,
but that count missed one: in r42 its stand-alone check (``drt::check_drc``)
and sign-off both found an M4 corner-spacing marker between the trunk net
``clknet_0_clk_regs`` and a net that the second pass drew beside it. The
stage therefore runs the stand-alone check over the whole die in a session
of its own on the second pass's database, and a further session draws
again every net that a marker of that check names beside a trunk net, with
the trunk wires FIXED as in the second pass; a last session checks the
stage's database for the log. Run in the session of the second pass, whose
router holds the trunk wires FIXED, the check did not find the marker (run
r43, first attempt); run before the mend's route in the mend's own
session, it loaded the router's design with the trunk wires ROUTED, and
the route then counted violations against them. On r42's database the mend
drew that one net again, and a check in a session of its own found the
marker gone (probe p43). Markers that name no trunk net are left to the
router's own count and to sign-off, since the whole-die check also reports
markers on the borders of its own work regions (317 on r42's database,
where sign-off found the one).

12.2 Scan
---------

Full scan uses eight chains balanced within one flop, stitched by location
after the flops are swapped to SDFH cells. The key-domain flops head chain 7
and join the core flops through a lockup latch. Every clock gate is an ICG
cell whose test enable is ``scan_en``. ``scan_in`` and ``scan_out`` stand in
the RTL, with the outputs tied low until stitching.

Once the clock tree is built, each chain keeps its flops and is restitched
leaf net by leaf net, from the latest mean clock arrival to the earliest and
along x within a leaf. Most shift links then share their whole clock path, and
the others capture no later than they launch. On the first tree this cut the
shift links that missed hold from 2,136 to 123 (run r05). The links that still
miss, mostly the chain heads behind the ``scan_in`` ports, get delay buffers on
their scan inputs before the hold repair of the functional paths.

Each chain then ends at its flop nearest the ``scan_out`` port (never a
synchronizer's first stage), and a BUFx4 beside that flop drives the port,
so the port net is buffered before the route. In r11 the chains ended at
their earliest leaf, 182 to 256 um from the ports on the west edge, and
``scan_out[5]`` read 340 ps at SS against the 120 ps limit.

13. Constraints and grade rules
===============================

There is one SDC for each mode. At the slow corner the late cell derate is
1.05 x 1.06 = 1.113 (OCV and aging), the early derate 0.95, and nets 1.05 late
and 0.95 early. At the fast corner there is no aging. The typical-only macros
take 1.10 x 1.06 = 1.166 late and 0.90 early at the slow corner, and 1.10 late
and 0.90 early at the fast corner. Hold at SS is signed with the aged capture
clock. Each SDC sets a maximum transition of 120 ps on data and 70 ps on clock
paths. The key crossing is a synchronized four-phase handshake with qualified
data, bounded by ``set_max_delay -ignore_clock_latency`` of one core period
with ``set_false_path -hold``. The grade rules are applied by a build script
that writes a run-time copy of the platform settings outside the checkout.
SLVT cells are limited to 35% of the standard cells.

The functional SDC holds ``scan_en`` low by case analysis. The flow reads an
SDC of its own instead, which sources the functional one, frees ``scan_en``
again and adds one exception, so that both scan muxes are timed in one
session and shift paths get hold repair with the functional ones. A scan
input carries data only while ``scan_en`` is high, which is shift mode at
100 MHz, eight core periods, where the shift SDC times it, and ``scan_en``
itself changes only in test. The flow's SDC therefore moves the setup check
of every scan input and scan enable (flops and clock gates) to the eighth
edge and keeps its hold check on the launch edge. Sign-off and the hand-off
views read the functional SDC alone and never apply this exception. Up to
run r17 a setting in the environment freed ``scan_en`` within the functional
SDC, and those sign-off runs timed the functional mode with ``scan_en`` free
(runs/r19_hold_round.rst).

In shift mode one test clock reaches both ends of the key crossing, through
the ``key_clk`` tree and the ``clk`` tree, which are balanced each on its own
and not to each other (the key tree's mean arrival is about 170 ps earlier
at SS in r08). The shift SDC cuts hold on the functional D pins of the
crossing, from the key port's registers to the key unit's and back, and on
nothing else. The cut is true because shift holds ``scan_en`` at 1, so every
flop at the crossing takes its scan input, while the library's hold arc on D
has no scan-enable condition. The scan shift simulation shifts random data
through every chain, the key port's registers that drive those D pins among
them, and asserts that every bit arrives intact. The scan link
between the two domains runs through the lockup latch and keeps its hold
check. Capture cycles, which are not a sign-off mode, would need the two
trees balanced or the crossing masked by the pattern generator.

The design is one flat level, so there is no flat timing across a hierarchy
to check.

14. Size
========

The history length sets most of the size that can move. Synthesis of the full
RTL gave the counts of the following table (run r01).

==========  ========  ============  ==============
HIST_LEN    Cells     Logic cells   Area (um2)
==========  ========  ============  ==============
192         43,681    30,429        5,299.0
256         49,346    34,871        5,911.3
320         53,514    38,486        6,311.8
==========  ========  ============  ==============

The first placement grew the synthesized count by a factor of 1.12 (r02). At
that factor 48,000 placed cells need about 42,900 synthesized cells, which is
below the count at the shortest accepted history, so ``HIST_LEN`` is 192.
Throughput does not depend on it.

15. Verification
================

The reference model (``model/bpu_model.sv``) is written from this
specification for clarity, with plain arrays for the tables and the history
and folds computed by loops. The testbench drives the design and the model with
one stimulus and compares every output in every cycle after reset, data
outputs while their valid is high. It adds a fetch-target-queue scoreboard
(every block delivered once and in order, overrides applied to accepted blocks),
an assertion that every override leaves at the third edge after its
``fetch_va``, a check that no block of a thread without a valid key is issued,
the update-channel spacing and the four-phase key rules, including that
``key_ack`` never rises within four ``key_clk`` edges of ``key_req``. Each
run has a watchdog.

The runs are listed in the following table.

==================  ================================================================================
Run                 Content
==================  ================================================================================
``btb``             BTB allocation and hits with several branches in a block, base training
``override``        tagged and indirect overrides, the queue model checks mask and successor,
                    redirects in the ``ovr_`` cycle naming the next delivered block, with
                    training of the kept blocks and a packet naming a free entry in that cycle
``redirect``        repair, start after reset and rekey, redirects on trained entries, redirect
                    against override in one cycle and in consecutive cycles, two redirects of
                    one thread in consecutive cycles whose second names a block that the
                    first has freed, redirects naming a queue entry that training has freed
``rekey``           rekey of one thread while the other runs, redirect before and after the install
``core_reset``      core reset alone in mid-traffic, nothing predicted before the key is installed,
                    one- and two-cycle core resets swept across 24 key handshakes, each thread
                    started at its synchronized ``key_ack``
``key_reset``       key reset alone in mid-transfer, a request in the first cycle after it
``backpressure``    random ``pred_ready``, overrides under back-pressure, a queue that refuses a block
``config``          configuration packets, a useful-bit reset in a measured window, two-branch blocks
``workload``        both threads at full rate with a packet every second cycle, prints the figures
``random``          two random mixes (seeds 1 and 2)
==================  ================================================================================

The sign-off command (``signoff``) runs the bench on the RTL and on the
netlists, coverage, mutants, equivalence, crossings, timing in both modes at
the slow and fast corners, layout, power, IR drop, DRC and LVS. The project's
own scripts cover the four-state reset simulation in Icarus, the scan shift
through every chain, the SLVT share, the clock wire by layer, and the
floorplan, pin, layer, scan and SDC targets in CI.

One mutant survives the bench: ``valid2`` of ``u_update`` stuck at 1 at the
read enable of the metadata queue's register file. It only adds reads, and
the data of a read that the design did not ask for reaches no output. In the
cycle after a real read the extra read returns the same row, and after a
configuration packet the stage registers that take the unrequested row are
used only under a valid bit that stays low while they hold it, because
packets come at most every second cycle. So no port can show it, and the
bench does not try. The proof ``formal-idle-read`` (formal/update_idle_read.py)
shows it on the unit. Two copies of ``bpu_update`` take the same inputs, one
as written and one whose register file reads on every edge; where the RTL
reads, both get the same row, and at every other edge each gets a free value.
Every output is equal in every cycle, except the write data of the biased and
tagged rows (``biased_chosen``, ``tagged_provider``, ``tagged_useful``,
``allocate``, ``allocate_slot`` and ``allocate_outcome``), which are equal
whenever the row they feed is written. The proof holds ``scan_en`` low, as the
bench and the functional mode do, and every flop starts at zero. That those
six outputs matter only with a row write rests on reading
``bpu_base`` and ``bpu_tagged``, not on the proof. Its self-test applies an
observable mutant (``valid2`` stuck at 1 at the ``valid3`` register) and must
give a counterexample. The proof takes about four minutes and is not part of
``make ci``.
