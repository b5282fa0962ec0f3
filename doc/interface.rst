Interface of rct_top
====================

rct_top keeps one entry for every RPC call that the RPC engine sends and finds it again when the
response arrives. The engine inserts an entry on the insert stream, looks it up on the lookup
stream, and gets exactly one completion back for every entry: matched when a lookup found it, or
timed out when its deadline passed first. Lookups that find nothing come back as unmatched.
Configuration packets travel on the insert stream and read replies come back as completions.

This page gives everything that can be seen at the ports and in the configuration registers. It is
the reference for the testbench and the reference model. Internal structure is in the design
specification.

Ports
-----

Every signal is synchronous to the rising edge of ``clk``. There is one clock domain.

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
clk            in    1     core clock, 952 ps
rst_n          in    1     synchronous reset, active low
ins_valid      in    1     insert stream valid
ins_ready      out   1     insert stream ready
ins_data       in    128   insert or configuration packet
lkp_valid      in    1     lookup stream valid
lkp_ready      out   1     lookup stream ready
lkp_data       in    96    lookup
cpl_valid      out   1     completion stream valid
cpl_ready      in    1     completion stream ready
cpl_data       out   128   completion
tick           in    1     one pulse per tick of the NIC time base
scan_en        in    1     scan shift enable, held low in functional operation
scan_in        in    24    scan chain inputs
scan_out       out   24    scan chain outputs
============== ===== ===== =====================================================

A transfer takes place on a rising edge where valid and ready are both high. Valid, once raised,
stays high with its data unchanged until the transfer. Ready may rise and fall at any time, and
never waits for valid. ``cpl_valid`` follows the same rule toward the engine.

``tick`` is sampled on every rising edge. Two ticks are at least 16 cycles apart (the least tick
spacing).

Packet formats
--------------

Insert stream (``ins_data``):

============== ========= ==================================================================
field          bits      meaning
============== ========= ==================================================================
conn_id        [19:0]    connection ID, ignored in configuration
call_id        [51:20]   call ID, or register address in configuration
wake_ctx       [115:52]  wake context, or write data in configuration
timeout_class  [118:116] index into the timeout class registers, ignored in configuration
opcode         [121:119] 0 insert, 1 configuration write, 2 configuration read
reserved       [127:122] ignored
============== ========= ==================================================================

Lookup stream (``lkp_data``):

============== ========= ===============================================
field          bits      meaning
============== ========= ===============================================
conn_id        [19:0]    connection ID of the response
call_id        [51:20]   call ID of the response
receive_tag    [81:52]   tag of the response, returned in its completion
reserved       [95:82]   ignored
============== ========= ===============================================

Completion stream (``cpl_data``):

============== ========= ===============================================
field          bits      meaning
============== ========= ===============================================
wake_ctx       [63:0]    wake context, or read data
call_id        [95:64]   call ID, or register address
status         [97:96]   0 matched, 1 timed out, 2 unmatched, 3 configuration reply
receive_tag    [127:98]  receive tag of the lookup, 0 where there is none
============== ========= ===============================================

The key of an entry is ``{call_id, conn_id}``, 52 bits, the low 52 bits of both the insert and the
lookup packet. Opcodes 3 to 7 are accepted, dropped and counted in ``BAD_OPCODE``; they give no
completion.

Completions by cause:

=================================== ======= ====================== ============ ============
cause                               status  wake_ctx               call_id      receive_tag
=================================== ======= ====================== ============ ============
lookup finds a live entry           0       the entry's            the entry's  the lookup's
entry's deadline passes             1       the entry's            the entry's  0
lookup finds no live entry          2       conn_id, zero-extended the lookup's  the lookup's
insert of a key that is live        2       the insert's           the insert's 0
configuration read                  3       register value         address      0
=================================== ======= ====================== ============ ============

Completions come back in no fixed order. The engine tells them apart by receive tag, and a timed-out
entry by its wake context. The top level's own completions go to the port first: unmatched lookups,
refused inserts, configuration replies, and matches and timeouts of entries in the in-flight list
or the displacement stash. While the port is saturated, a completion from a bank tile waits as long
as they keep it busy, so the latency bound (see Throughput and latency) holds only without other
traffic.

Normal operation
----------------

An insert is accepted when ``ins_valid`` and ``ins_ready`` are high. From the next cycle on, the
entry is live: a lookup accepted in a later cycle with the same key finds it, wherever the design
holds it at the time. A lookup that finds a live entry consumes it. The completion is matched and
carries the entry's wake context and the lookup's receive tag, and the entry is no longer live, so
a second lookup of the same key is unmatched.

Each entry takes its deadline when it is accepted: the tick count at acceptance plus the value of
its timeout class register, modulo 2^14. The tick count at acceptance counts every tick sampled at
an earlier edge, and a tick sampled at the accepting edge itself may or may not be counted. When
the tick count reaches the deadline and no lookup has consumed the entry, the entry times out: it
gives one completion with status timed out and is no longer live. The completion appears after the
tick that reaches the deadline, and at most 2,100 cycles later (for a class value of 0, counted
from acceptance) while timeouts are sparse and lookups and timeouts together leave the completion
port spare cycles. Timeouts are sparse while no other entry's deadline tick lies within 2,100
cycles of its own. The port has spare cycles while, from 1,024 cycles before the deadline tick on,
it never offers a completion in each of 64 or more cycles in a row. Many timeouts at once, a
completion port busy with lookups and completion backpressure can delay it further, but never lose
it, and no entry times out before the tick that reaches its deadline. After completion backpressure
of 8,193 ticks or more (131,088 cycles at the least tick spacing), an entry can time out
late by one wrap of the tick count (16,384 ticks), and ``ins_ready`` stays low while the timeout
scan trails the tick count by more than 4,096 ticks.

Every accepted insert ends in exactly one completion, matched, timed out, or unmatched for a
repeated key, with two exceptions: a reset, which drops every entry, and an uncorrectable memory
error, which drops the entry whose slot it hits (see Memory errors). Every accepted lookup gives
exactly one completion.

Throughput and latency
----------------------

The design accepts one lookup in every cycle and one insert in every two cycles while the table
holds up to 90% of its 8,192 slots (80% at two slots a bucket), with completion ready held high. The
time from an accepted lookup to its completion's ``cpl_valid``, with no other traffic, is at most 14
cycles for every outcome, counted from the edge that accepts the lookup to the first edge that
samples ``cpl_valid`` high.

Past 90% (80% at two slots a bucket), and while more keys share a bucket pair (the bucket that a key
hashes to in each table) than the pair and the stash can hold, inserts can wait until a lookup or a
timeout frees a place. Such an insert waits at the port: ``ins_ready`` stays low while the in-flight
list of inserts being placed has no entry left for another one, and configuration packets wait with
the inserts. An accepted insert therefore times out like any other. Lookups and timeouts are not
held by such a wait.

When requests meet
------------------

These rules decide the outcome where two requests meet on one key or one resource. Where a rule
says that the order is free, the testbench must accept either outcome, and every other rule still
holds.

================================================= ==========================================================
case                                              outcome
================================================= ==========================================================
lookup accepted in a cycle after the insert       the lookup finds the entry, wherever it is held (table,
of its key                                        displacement stash, an insert still being placed, or an
                                                  entry being moved between tables)
lookup and insert of one key accepted in the      order free: the lookup either finds the new entry, or is
same cycle                                        unmatched and the entry stays live
lookup accepted in a cycle before the insert of   the lookup is unmatched and the entry stays live
its key
two lookups of one live key                       the first accepted matches, the later one is unmatched
lookup of a key whose deadline tick comes before  order free: either the lookup matches and no timeout
the lookup's completion is transferred            follows, or the entry times out and the lookup is
                                                  unmatched, exactly one of the two. The design decides
                                                  where the lookup reads the table, and completion
                                                  backpressure can hold a lookup back for any number of
                                                  cycles before that. A lookup accepted after the
                                                  timed-out completion was transferred is unmatched
insert of a key that is already live              the new insert is refused with one unmatched completion
                                                  that carries its own wake context and call ID and a
                                                  receive tag of 0, and ``DUPLICATE`` counts it; the live
                                                  entry is unchanged. Order free for a lookup of the key
                                                  accepted before the refusal completes: it may match the
                                                  new insert instead, which then gives no refusal, and the
                                                  earlier entry stays live. Every insert still ends in
                                                  exactly one completion.
repeated insert whose earlier entry ends after    order free: the repeat is either refused as above, or,
the repeat is accepted (the lookup that consumes  where the earlier entry has left the table before the
it or its deadline tick comes later)              repeat's own check against the tables, placed as a new
                                                  entry that stays live. Completion backpressure can
                                                  delay that check for any number of cycles
two inserts of keys that share a bucket           both are placed; the design moves entries between tables
                                                  as needed and both stay findable throughout
hash seed write with live entries                 refused: the seed is unchanged and ``STATUS.seed_refused``
                                                  is set. An entry that a lookup or its expiry has removed
                                                  from the table counts as gone, although its completion
                                                  may still be on its way
hash seed write with no live entry                taken before any later insert is hashed, also while the
                                                  completions of removed entries are still on their way
timeout class write                               taken by every insert accepted after the write; entries
                                                  already accepted keep their deadlines
configuration read                                ordered after every earlier configuration write on the
                                                  insert stream. A read includes every acceptance and every
                                                  completion transfer at the ports before the edge that
                                                  accepts it. ``DUPLICATE``, ``MOVES``, the ECC counters
                                                  and the live count follow events inside the block
completion backpressure (``cpl_ready`` low)       no completion is lost, repeated or reordered in a way
                                                  that changes its content; the design drops
                                                  ``lkp_ready`` and ``ins_ready`` once its queues fill
                                                  and timeouts wait
================================================= ==========================================================

A live key must not be inserted again. A reserved opcode, a configuration write to a read-only or
unused address, and a read of an unused address (which returns 0) are harmless.

Configuration registers
-----------------------

A configuration write carries the register address in ``call_id`` and the data in ``wake_ctx``. A
read carries the address in ``call_id``, and its reply is a completion with status 3, the address in
``call_id`` and the value in ``wake_ctx``. Registers are 64 bits wide; unused bits read as 0.

======= ============= ====== ============================== ==============================================
address name          access reset value                    meaning
======= ============= ====== ============================== ==============================================
0x00    ID            RO     0x5243_5431_0000_0401          "RCT1", slots per bucket [15:8], version [7:0]
0x01    SEED_A        RW     0x6a09_e667_f3bc_c908          Toeplitz seed of table A
0x02    SEED_B        RW     0xbb67_ae85_84ca_a73b          Toeplitz seed of table B
0x03    STATUS        RO     see below                      [0] seed_refused, [1] ready, [29:16] live entries
0x08+c  CLASS c       RW     16, 64, 256, 1024, 2048,       timeout of class c in ticks, [12:0]. With 0
                             4096, 6144, 8191 for c = 0..7  the deadline is the tick count at acceptance,
                                                            so an entry that must wait in the in-flight
                                                            list for a stash entry times out there,
                                                            and any other times out at its arm if
                                                            its deadline lies at or behind the arm's
                                                            reference (``ref``), and otherwise from the
                                                            scan (design specification, sections Top
                                                            level and Timer and completion partition)
0x10    TICK          RO     0                              tick count, [13:0]
0x11    ECC_INJECT    RW     0                              mask XORed into the 64-bit slot word of the
                                                            next insert accepted, then clears itself
0x20    INSERTS       RO     0                              inserts accepted (opcode 0)
0x21    LOOKUPS       RO     0                              lookups accepted
0x22    MATCHED       RO     0                              completions sent with status 0
0x23    UNMATCHED     RO     0                              completions sent with status 2
0x24    TIMED_OUT     RO     0                              completions sent with status 1
0x25    DUPLICATE     RO     0                              inserts refused for a live key
0x26    ECC_CORRECTED RO     0                              single-bit errors corrected on a slot read
0x27    ECC_FATAL     RO     0                              uncorrectable errors found on a slot read
0x28    SEED_REFUSED  RO     0                              seed writes refused
0x29    MOVES         RO     0                              entries displaced from a table. A chain of
                                                            moves that parks in the displacement stash
                                                            has displaced 32 entries and counts 32
0x2A    BAD_OPCODE    RO     0                              packets with a reserved opcode
======= ============= ====== ============================== ==============================================

Counters are 32 bits and wrap. Completion counters count transfers at the port. ``STATUS.seed_refused``
is set by a refused seed write and cleared by an accepted one. ``STATUS.ready`` is 1 once memory
initialization after reset has finished. ``STATUS`` live entries counts inserts accepted and not yet
completed, including entries in the stash and inserts still being placed. An entry lost to an
uncorrectable error never completes, yet it leaves the count once a later write of its row or its
expiry clears the slot (see Memory errors).

Memory errors
-------------

Each slot is protected by a SEC-DED code. A single-bit error is corrected on every read and counted
in ``ECC_CORRECTED``; the entry behaves as if there were no error. An uncorrectable error is counted
in ``ECC_FATAL``, and the entry in that slot is lost: lookups do not find it, it gives no completion,
and the slot is reused. It stays in the live count of ``STATUS`` until its slot is cleared, by a
later write of its row (the two slots that share a memory row, design specification, section
Memories) or by its expiry at the deadline. ``ECC_INJECT`` lets a test write such errors: the mask is XORed into the slot
word (bits [56:0] data, [63:57] check bits, as in the design specification) when the entry of the
next accepted insert is written. If that insert never reaches the table (it is refused, a lookup
consumes it first, or it times out first), no error is written. One set bit gives a corrected error
on every later read of the entry, two give an uncorrectable one. A slot read counts once for each
slot in error in the bucket that is read. A write to ``ECC_INJECT`` waits on the insert stream,
with every packet behind it, until the insert that carries the previous mask has been written or
has ended without a write. The packets behind it wait at the port: ``ins_ready`` is low from the
cycle after the write is accepted until the cycle after the write has taken effect.

Reset
-----

``rst_n`` must be held low for at least 16 consecutive cycles. From the cycle after the first
rising edge that samples ``rst_n`` low, and until memory initialization has finished, ``ins_ready``
and ``lkp_ready`` are low and ``cpl_valid`` is low. Both ready outputs rise at most 600 cycles
after ``rst_n`` rises.
A reset drops every entry without a completion, drops every completion not yet transferred,
and returns every register and counter to its reset value. A reset in the middle of traffic is
allowed at any cycle, and the first transfer after reset may come in the first cycle in which ready
is high.

Scan
----

``scan_en`` high shifts the 24 scan chains from ``scan_in`` to ``scan_out``, four for each bank tile
and for the timer partition, and four for the top level's own registers. In functional operation
``scan_en`` is held low and ``scan_out`` carries no meaning.
