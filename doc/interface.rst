Lamar-SF interface
==================

This document gives what is seen at every port and register of ``lamar_sf``
and of its partition ``lamar_sf_slice``. It is written so that a testbench can
be built from it alone. Where two requests can meet on one line address or one
resource, the outcome is given, or it is said that the order is free.

All times are in cycles of ``clk`` (1111 ps) unless a clock is named. A
transfer on a valid/ready channel happens on a rising edge of ``clk`` at which
both are high. A sender may drop valid before the transfer, and an offer that
is not taken has no effect. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

The ``cluN_`` group is repeated for N = 0 to 7 and belongs to slice N.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous assertion
   * - ``clk_reg``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - register-domain reset, active low
   * - ``sock_prb_valid``, ``sock_prb_ready``
     - in, out
     - 1, 1
     - socket probe handshake
   * - ``sock_prb_data``
     - in
     - 64
     - socket probe (format below)
   * - ``sock_rsp_valid``, ``sock_rsp_ready``
     - out, in
     - 1, 1
     - socket response handshake
   * - ``sock_rsp_data``
     - out
     - 24
     - socket response
   * - ``cluN_upd_valid``, ``cluN_upd_ready``
     - in, out
     - 1, 1
     - cluster update handshake
   * - ``cluN_upd_data``
     - in
     - 56
     - cluster update
   * - ``cluN_prb_valid``
     - out
     - 1
     - multicast probe, one per cycle at most
   * - ``cluN_prb_data``
     - out
     - 64
     - multicast probe
   * - ``cluN_prb_credit``
     - in
     - 1
     - one probe credit returned by the bank for each cycle it is high
   * - ``cluN_rsp_valid``
     - in
     - 1
     - core response, one per cycle at most
   * - ``cluN_rsp_data``
     - in
     - 16
     - core response
   * - ``cluN_rsp_credit``
     - out
     - 1
     - one response credit granted to the bank for each cycle it is high
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake on ``clk_reg``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - register request, stable while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronisers; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 70, 70
     - scan chains: 0 to 5 in the spine (5 on ``clk_reg``), then eight for
       each slice (slice N has chains 6 + 8N to 13 + 8N)

Message formats
---------------

Socket probe (``sock_prb_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 39:0
     - line address
     -
   * - 40
     - type
     - 0 read (SHR): cores keep at most a shared copy; 1 invalidate (INV):
       every core copy is removed
   * - 50:41
     - probe ID
     -
   * - 63:51
     - zero
     - ignored

Socket response (``sock_rsp_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 9:0
     - probe ID
     - as received
   * - 11:10
     - result
     - 0 MISS: no probed core held the line, or no core was probed;
       1 CLEAN: a probed core held it clean and none held it dirty;
       2 DIRTY: a probed core held it modified and wrote it back
   * - 12
     - kept
     - an SHR probe left at least one core with a shared copy
   * - 13
     - broadcast
     - the probe went to all sixteen cores because its set holds an
       uncorrectable entry
   * - 16:14
     - slice
     - the slice that answered
   * - 23:17
     - zero
     -

Cluster update (``cluN_upd_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 39:0
     - line address
     -
   * - 41:40
     - kind
     - 0 FILL_S: the core gets a shared copy; 1 FILL_E: the core gets an
       exclusive copy (E, may become M silently); 2 UPGRADE: the core's
       shared copy becomes modified; 3 EVICT: the core writes back a modified
       copy and drops it
   * - 45:42
     - core
     - 0 to 15
   * - 55:46
     - zero
     - ignored

Multicast probe (``cluN_prb_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 39:0
     - line address
     -
   * - 55:40
     - core mask
     - bit c set: core c must answer
   * - 57:56
     - type
     - 0 SHR: downgrade to shared; 1 INV: invalidate; 2 BINV: back-invalidate
       a directory victim (invalidate)
   * - 62:58
     - table index
     - the pending-transaction entry, returned in each answer
   * - 63
     - zero
     -

Core response (``cluN_rsp_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 4:0
     - table index
     - copied from the multicast probe
   * - 8:5
     - core
     -
   * - 10:9
     - result
     - 0 NONE: the core held no copy; 1 CLEAN: it held a clean copy;
       2 DIRTY: it held a modified copy and wrote it back
   * - 11
     - kept
     - the core keeps a shared copy (SHR only)
   * - 15:12
     - zero
     - ignored

Each core named in a multicast probe's mask sends exactly one core response
for it. A core that holds no copy answers NONE.

Address mapping
---------------

A 40-bit line address A selects slice ``A[2:0] ^ A[13:11] ^ A[16:14]``,
set ``A[10:3]`` and tag ``A[39:11]``. The cluster-cache banks use the same
function, so the bank of slice N sends only updates and answers that belong
to slice N. An update on ``cluN_`` whose address maps to another slice is a
protocol error of the bank, and its outcome is undefined.

Directory behaviour seen at the ports
--------------------------------------

The directory keeps, for each tracked line, a core-valid mask and a state
(SHARED, or OWNED when one listed core may hold an exclusive or modified
copy). The mask may name a core that no longer holds the line, because clean
lines are dropped silently, but it never omits a core that holds it, except a
core whose fill the slice has accepted but not yet applied, and a core named
in a multicast probe of the line that it has not answered yet. This is the
inclusion rule, and the testbench asserts it.

Updates change the entry of their line as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Line tracked
     - Line not tracked
   * - FILL_S
     - mask gains the core, state kept
     - entry allocated: mask = core, SHARED
   * - FILL_E, UPGRADE
     - mask gains the core, state OWNED
     - entry allocated: mask = core, OWNED
   * - EVICT
     - mask loses the core; an empty mask frees the entry
     - no change

A socket probe is answered as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Multicast probe
     - Socket response
   * - line not tracked, set has no uncorrectable entry
     - none
     - MISS, within 11 cycles of acceptance when uncontended
   * - SHR, line SHARED, set has no uncorrectable entry
     - none
     - CLEAN, kept = 1; the entry is unchanged
   * - SHR on an OWNED line, or INV on a tracked line
     - SHR or INV to the mask
     - merged from the answers; see below
   * - set holds an uncorrectable entry
     - SHR or INV to all sixteen cores, broadcast = 1
     - merged from the answers

The merged result is DIRTY if any answer was DIRTY, else CLEAN if any was
CLEAN, else MISS. After an INV the line is no longer tracked. After an SHR
the mask becomes the cores that answered with kept = 1, the state becomes
SHARED, and an empty mask frees the entry. Each socket probe ID gets exactly
one response.

A fill of a line that is not tracked takes an invalid way of its set if
there is one. In a set whose eight ways are all valid it replaces a victim: the
first way whose not-recently-used bit is clear, else the first way, each
counted upward from the way at the slice's rotating pointer, wrapping from way 7 to way 0. The pointer resets to way 0
and advances by one after every fill that replaces a valid entry. An
uncorrectable way is never chosen. A line with a probe outstanding may be
chosen. The victim's line stops being tracked at once, and a BINV multicast
probe goes to its mask, also in a set that holds an uncorrectable entry.
Until every core in that mask has answered, probes and updates of the
victim's line wait. If all eight ways of a set are uncorrectable, a fill into
it is not recorded; every socket probe of that set is broadcast, so
inclusion still holds.

Ordering where requests meet
----------------------------

Operations on one line take effect in one order, the slice's order. The
ports show it as follows.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Order
   * - Update accepted on ``cluN_upd`` before the edge that accepts a socket
       probe of the same line on ``sock_prb``
     - The update takes effect first. The bank may hand a fill to its core
       once the update is accepted.
   * - Update accepted on or after that edge
     - Free: either may take effect first.
   * - Two updates of one line on one ``cluN_upd``
     - In the order accepted.
   * - Two socket probes of one line
     - In the order accepted at ``sock_prb``.
   * - Update or probe of a line with a probe or back-invalidation
       outstanding (multicast sent, answers missing)
     - It waits, and takes effect after the outstanding operation completes,
       in the slice's order: updates of one port, and probes, each in the
       order accepted, and an update against a probe as in the first two
       rows.
   * - Operations of different lines
     - Free, also when one waits behind an outstanding operation and a later
       one passes it.
   * - Socket responses of different slices
     - Free; responses of one slice leave in the order that slice completes
       them, which for probes of different lines is free.
   * - Multicast probes of different table entries
     - Free.
   * - A core answer that arrives before another core's answer to the same
       multicast probe
     - Free; the socket response is sent when the last answer has arrived.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Channel
     - Credits
     - Sender's counter at reset
     - Grant
   * - multicast probe (slice to bank)
     - set by the bank, at most 15 outstanding
     - 0
     - the bank returns one credit on ``cluN_prb_credit`` for each probe it
       has taken out of its queue. After a reset it may send its first
       credit only after it has seen ``cluN_upd_ready`` high.
   * - core response (bank to slice)
     - 4
     - 0 in the bank
     - after reset and initialisation the slice raises ``cluN_rsp_credit``
       for four cycles, then once for each answer that it has consumed

The bank hands a core every fill of a line that the slice has accepted for
that core before it delivers to that core a multicast probe of the line.
Otherwise a back-invalidation could overtake the fill and leave the core
holding a line that is no longer tracked.

``cluN_upd_ready`` rises only when the slice has finished initialising its
directory after a reset. A credit pulse that arrives while a slice is in
reset or initialising is lost, which the grant rule above prevents.

Latency and throughput
----------------------

The miss latency is counted from the edge that accepts a socket probe on
``sock_prb`` to the edge that accepts its response on ``sock_rsp`` with
``sock_rsp_ready`` held high. For a probe of a line that is not tracked, with
no other traffic, it is 11 cycles. The specification's limit is 14.

The socket port accepts one probe per cycle while probes spread over the
slices, and also while every probe goes to one slice, as long as responses
are taken.

When one slice stops taking probes, the spine holds up to four more of them,
and ``sock_prb_ready`` does not depend on which slice the last accepted probe
went to. While one probe of the stopped slice waits in the spine, the port
still accepts one probe per cycle for the other slices. With two waiting, no
probe is accepted at the second edge after each accepted probe, and with
three or four waiting ``sock_prb_ready`` stays low until the slice takes
probes again.

A slice takes one operation per cycle for socket probes, for completions and
for any stream of updates to one set. A stream of updates to different sets
settles near four in five cycles, because each needs five accesses of four
single-port SRAMs. While both wait, updates and socket probes take turns, so
a stream of one never holds the other back by more than one operation.

Reset
-----

``rst_n`` resets the spine and every slice. It is held asserted for at least
one cycle of ``clk``. It is shared with the cluster-cache banks. From the edge
after it asserts, ``sock_prb_ready``, ``sock_rsp_valid``, every
``cluN_upd_ready``, ``cluN_prb_valid`` and ``cluN_rsp_credit`` are low, and
they stay low while it is asserted. A socket probe that is outstanding when it
asserts is never answered. After it is released, each slice clears its
directory (256 cycles), then raises ``cluN_upd_ready`` and grants its response
credits. ``sock_prb_ready`` rises only when all eight slices have granted
their probe-input credits to the spine, about 270 cycles after release.

``rst_reg_n`` resets the register port. While it is asserted ``reg_ack`` is
low. An access that is in progress is abandoned, and the next request after
release is carried out normally.

``rst_n`` alone does not disturb the register handshake. While it is
asserted, a register access waits. An access acknowledged after the third
edge of ``clk`` that follows the release has been carried out after the
reset, so a read returns a value from after the reset and a write takes
effect. An access acknowledged before ``rst_n`` asserts is complete and is
not repeated, even while ``reg_req`` is still high. One acknowledged in
between may have taken effect only before the reset.

Registers
---------

Register addresses are word addresses on ``reg_addr``. Addresses 0x00 to
0x7F belong to the spine. Addresses 0x80 to 0xFF belong to the slices, with
``reg_addr[6:4]`` the slice and ``reg_addr[3:0]`` its register. A read of an
unlisted address returns zero, and a write to it has no effect. Bits that no
field names read as zero. Every access is acknowledged. Every register is
reset by ``rst_n``.

A register access is a four-phase handshake on ``clk_reg``: the requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, the block raises ``reg_ack`` with ``reg_rdata`` valid, the requester
drops ``reg_req``, and the block drops ``reg_ack``.

Spine registers:

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C53_4601
   * - 0x01
     - STATUS
     - RO
     - bit 0: ``sock_prb_ready`` enabled (all slices ready); bits 15:8: slice
       credits granted, one bit a slice
   * - 0x02
     - SCRATCH
     - RW
     - 32 bits, reset to 0
   * - 0x03
     - PROBES_IN
     - RO
     - socket probes accepted since reset, wrapping
   * - 0x04
     - RESPONSES_OUT
     - RO
     - socket responses sent since reset, wrapping

Slice registers (``reg_addr[3:0]``):

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x0
     - SLICE_STATUS
     - RO
     - bits 2:0: ``slice_id``; bit 3: initialisation done; bits 8:4: table
       entries in use; bits 12:9: replay queue entries in use; bits 20:16:
       table entries built (``PTT_ENTRIES``)
   * - 0x1
     - SBE_COUNT
     - RO
     - single-bit errors corrected since reset, saturating at 0xFFFF
   * - 0x2
     - DBE_LOG
     - RO
     - bit 31: an uncorrectable entry was found; bits 18:16: its way;
       bits 7:0: its set. Holds the first one found; only a reset clears it.
   * - 0x3
     - ECC_INJECT
     - RW
     - bits 5:0 and 11:6: two bit positions of a stored entry (0 to 54);
       bit 12 and bit 13: invert the first and second position; bit 14: armed.
       The next entry written into the directory while armed is stored with
       the named bits inverted, and bit 14 then clears. The bits are inverted
       as the word leaves the write buffer for the SRAM, so a second write of
       the same word before that cancels the injection. Only bit 14 clears on
       use, when the injected entry enters the write buffer. An injection
       armed again while an injected word is still in the buffer waits for
       that word to reach the SRAM, and applies to the next entry written
       after it. The entry is the one that the operation changes, not its word
       mate.
   * - 0x4
     - PROBES_DONE
     - RO
     - socket probes answered by this slice since reset, wrapping

Stored entry bits for ECC_INJECT: bits 28:0 tag, 30:29 state, 46:31 core-valid
mask, 47 not-recently-used, 54:48 check bits.

Errors
------

A single-bit error in an entry is corrected on every lookup, counted in
SBE_COUNT, and written back when the write buffer has room. An entry with an
uncorrectable error is never cleared, chosen as a victim or rewritten, and
every socket probe of its set is broadcast to all sixteen cores.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. With ``scan_en``
high, every flip-flop shifts along its chain on ``clk`` (or ``clk_reg`` for
the register-port chain), and clock gates are open.
