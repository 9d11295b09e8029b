diff --git a/doc/interface.rst b/doc/interface.rst
index ac5b39b..113620f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -234,7 +234,7 @@ Each flow has this state, cleared to zero by a core reset:
      - Bytes received in sequence and not yet acknowledged, saturating at 1,048,575
    * - ``marks``
      - 8
-     - ECN-marked descriptors since the last CNP, saturating at 255
+     - ECN-marked descriptors counted since the last CNP (see rule 5), saturating at 255
    * - ``nak_sent``
      - 1
      - A NAK for ``expected`` was sent and the expected PSN has not arrived since
@@ -271,11 +271,20 @@ A descriptor updates its flow as follows. PSN arithmetic is modulo 2^24, and
    the flow is due, an ACK is sent with ``psn`` = ``expected - 1``.
 4. Behind sequence (``d >= 2^23``): a duplicate. An ACK is sent with ``psn``
    = ``expected - 1`` and ``dup`` set.
-5. ECN, for every descriptor whatever its sequence: if ``ecn`` is set,
-   ``marks`` is incremented (saturating). If ``marks`` is then at least
-   ``CNP_THRESHOLD``, ``cnp`` is set in the record and ``marks`` is cleared.
-   A threshold lowered below the count therefore sends the CNP at the next
-   marked descriptor.
+5. ECN, for every descriptor whatever its sequence: if ``ecn`` is set and
+   ``CNP_THRESHOLD`` is not zero, ``marks`` is incremented (saturating). If
+   ``marks`` is then at least ``CNP_THRESHOLD``, ``cnp`` is set in the record
+   and ``marks`` is cleared. The test uses the incremented count, so a
+   threshold at or below ``marks + 1`` sends the CNP at the next marked
+   descriptor.
+
+   While ``CNP_THRESHOLD`` is 0, congestion notification is off. A marked
+   descriptor leaves ``marks`` as it is, and no record has ``cnp`` set. The
+   record's ``ecn`` bit still reports the descriptor's bit, and a descriptor
+   whose record would have carried only ``cnp`` sends no record. When you
+   then write a threshold that is not zero, counting resumes from the held
+   ``marks``. For example, a flow that holds ``marks`` = 3 sends the CNP at
+   its next marked descriptor for any new threshold from 1 to 4.
 
 An ACK or a NAK reports ``bytes`` = ``unacked`` including this descriptor's
 bytes, then clears ``unacked`` and disarms the flow. A record with only
@@ -388,7 +397,7 @@ registers.
      - RW
      - 7:0
      - 4
-     - ECN marks per CNP; 0 is stored as 1
+     - ECN marks per CNP; 0 disables
    * - 0x0C
      - ``BYTE_THRESHOLD``
      - RW
@@ -426,9 +435,10 @@ registers.
      - 0
      - All records from slice s
 
-The clamped registers store the clamped value, and a read returns it. The
-counters wrap at 2^32, count a record when it is transferred on the record
-link, and are cleared by a core reset only.
+``ACK_DELAY`` stores the clamped value, and a read returns it. The other RW
+registers store the value written, 0 included. The counters wrap at 2^32,
+count a record when it is transferred on the record link, and are cleared
+by a core reset only.
 
 The responses are OKAY (``2'b00``) for a legal access, SLVERR (``2'b10``) for
 a write to a read-only register or an access whose address bits 1:0 are not
@@ -456,7 +466,7 @@ Collisions
      - The read returns the value before the write
    * - A counter read while its slice sends a record
      - The read returns the count at the ``clk_reg`` edge that accepted the read; a record in the same ``clk`` cycle may or may not be counted
-   * - A write to ``BYTE_THRESHOLD`` or ``CNP_THRESHOLD`` in mid-traffic
+   * - A write to ``BYTE_THRESHOLD`` or ``CNP_THRESHOLD`` in mid-traffic, including a write to or from 0
      - Descriptors whose update starts 8 or more ``clk`` cycles after the write's ``s_axi_bvalid`` rises use the new value; those before may use either
    * - A write to ``ACK_DELAY`` in mid-traffic
      - Each slice uses the new value from its first tick advance that starts 8 or more ``clk`` cycles after ``s_axi_bvalid`` rises; arms of one tick always use one value
@@ -553,7 +563,7 @@ Its ports are registered on its side, and both of its links use credits.
    * - ``cfg_ack_delay``, ``cfg_cnp_threshold``, ``cfg_byte_threshold``
      - in
      - 8, 8, 20
-     - Register values, already clamped
+     - Register values as stored (``ACK_DELAY`` already clamped)
    * - ``scan_en``, ``scan_in``, ``scan_out``
      - in, in, out
      - 1, 8, 8
