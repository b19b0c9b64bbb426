Squilla-DMU interface
=====================

Squilla-DMU holds one replica of a 4096-word design memory. Sixteen read
ports read it locally, one write port sends the local design's writes to
the board fabric, and four receive links bring back every chip's writes,
which the unit applies in one global order during a commit. This document
gives what you see at the ports and registers, with enough detail to
verify the block from it. The implementation is in the plan.

All signals are active high unless the name ends in ``_n``. Every port
except the clocks, resets and test inputs is timed to ``clk``, apart from
the AXI4-Lite port and ``err_irq``, which are timed to ``aclk``. A
transfer happens on a rising edge of its clock at which both valid and
ready are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 943 ps.
   * - ``aclk``
     - in
     - AXI4-Lite clock, 1886 ps. Its rising edges coincide with every
       other rising edge of ``clk`` at the pins, within 20 ps at every
       corner (see Chip integration).
   * - ``rst_n``
     - in
     - Core reset, asynchronous assertion. The block releases it
       internally on the second rising ``clk`` edge after ``rst_n`` rises.
   * - ``aresetn``
     - in
     - AXI reset, asynchronous assertion. Released internally on the
       second rising ``aclk`` edge after ``aresetn`` rises.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - Test mode. Bypasses the reset synchronizers. Held at 0 in
       functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk``, chain 7 by
       ``aclk``.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Each shows the inverted output of its chain's
       last flop while ``scan_en`` is high, and is driven low while
       ``scan_en`` is low.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, every ``clk`` register returns to its reset value
and no port on ``clk`` accepts a transfer. ``wr_ready``, every
``rdN_req_ready``, every ``rdN_rsp_valid``, ``tx_valid``, ``tx_up``,
every ``rxK_up`` and ``commit_done`` go low as soon as ``rst_n`` falls,
with no clock edge needed. A response that was due is lost. The write log, the
receive queues, the credit counts, the commit state, the sticky errors,
the counters and the core configuration (source ID and source mask) are
cleared. The replica banks keep their contents, but you must treat them as
stale (see Chip integration). Records in flight are lost. An event of the
clocks before ``rst_n`` falls is not counted after the release, even one
still on its way to its counter, so every counter reads 0 until the first
event after the reset.

The AXI4-Lite port keeps working. An access to a core register (address
0x100 and up) while the core is in reset ends with SLVERR and has no
effect. The ``aclk`` registers, the parity error log among them, keep
their values.

After the internal release, the readies, ``commit_done``, ``tx_up`` and
the ``rxK_up`` outputs rise together on one ``clk`` edge, no later than
the third rising ``clk`` edge after ``rst_n`` rises. A request in the
first cycle in which a ready is high is accepted and served normally.

AXI reset alone
~~~~~~~~~~~~~~~

While ``aresetn`` is low, the AXI4-Lite slave is idle, its readies and
valids are low, ``err_irq`` is low, and the ``aclk`` registers return to
their reset values. A transaction in progress is lost, and a core register
write that was in progress either takes effect completely or not at all.
The core runs on unchanged. Its configuration is held in ``clk``
registers, so a commit in progress completes with the source mask that
was in force.

Read ports
----------

Sixteen read ports, N = 0 to 15, each with these signals:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``rdN_req_valid``
     - in
     - Request valid.
   * - ``rdN_req_ready``
     - out
     - The port can take a request. Register output.
   * - ``rdN_req_addr[11:0]``
     - in
     - Word address.
   * - ``rdN_rsp_valid``
     - out
     - Response valid, for one clock. There is no response ready: you
       must take the response in the cycle in which it is valid.
   * - ``rdN_rsp_data[31:0]``
     - out
     - Read data, valid with ``rdN_rsp_valid``.

Each port holds at most two requests: the one that is being arbitrated
and one waiting behind it. ``rdN_req_ready`` is low when the port already
holds two requests, while ``commit_done`` is low, and while the core is
in reset. With no bank conflict and no commit, a port accepts a request
on every clock.

Responses return in request order. Without a bank conflict, you sample
the response on the fifth rising edge after the edge that accepted the
request (a latency of five clocks). Each clock in which a port's oldest
request loses arbitration adds one clock to that request and to the
requests behind it.

Bank mapping
~~~~~~~~~~~~

The replica is split over 16 banks of 256 words. A word address ``a``
maps to a bank and a row as follows:

* bank = ``a[3:0] ^ a[7:4] ^ a[11:8]``
* row = ``a[11:4]``

Consecutive addresses therefore fall in distinct banks, and so does any
set of addresses that differ only in bits 3 to 0.

Bank conflicts
~~~~~~~~~~~~~~

In each clock, every bank serves the lowest-numbered port whose oldest
request maps to it, and the other ports wait. Priority is fixed, so a
port can be held off for as long as lower-numbered ports keep reading
the same bank. Two ports that read one address both get the same value.

Parity
~~~~~~

Each word is stored with two even-parity bits, one over bits 15 to 0 and
one over bits 31 to 16. A read whose stored parity does not match still
returns the stored data. It sets ``ERROR.parity``, increments
``PARITY_ERRORS`` and, if no error is held, captures its bank, row and
halves in ``PARITY_CAPTURE``. A word that was never written after power-up
returns an undefined value and may report a parity error.

Write port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``wr_valid``
     - in
     - Write valid.
   * - ``wr_ready``
     - out
     - The log can take a write. Register output.
   * - ``wr_addr[11:0]``
     - in
     - Word address.
   * - ``wr_data[31:0]``
     - in
     - Write data.

An accepted write becomes a record with the source ID in force at that
edge, the end flag clear and the next sequence number. The record is
appended to the 64-entry write log and sent on the transmit link. The
local replica changes only when the record comes back through the fabric
and is applied in a commit, exactly like every other chip's records, so
a read never sees a write before the commit that applies it.

``wr_ready`` is low while the core is in reset, in the clock after each
sampled ``cycle_start`` (while the end record is appended), while an end
record waits for a free log entry, once the current design cycle holds 63
writes, and while the log has fewer than two free entries. The log always
keeps one entry for the next end record, so a chip can issue at most 63
writes in one design cycle. A write offered beyond that waits, with
``wr_ready`` low, until the next ``cycle_start`` opens a new design cycle.
A write accepted on the edge that samples ``cycle_start`` belongs to the
design cycle that this ``cycle_start`` closes.

Design cycle and commit
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``cycle_start``
     - in
     - Closes the current design cycle. Each clock in which it is high
       counts as one design-cycle start. Normally a one-clock pulse.
   * - ``commit_done``
     - out
     - High when no commit is open or waiting. Register output.

On the edge that samples ``cycle_start``, the block closes its design
cycle: it will append an end record to the write log, and ``commit_done``
and every ``rdN_req_ready`` go low. A commit opens. Every read accepted at
or before that edge returns the value from before the commit, because the
first bank write waits until every held read has been served. Reads that
are held by a bank conflict are served first.

A commit applies every source's records of one design cycle in the global
order defined below. When all of them have been written to the banks,
``commit_done`` rises, and reads resume on the same edge with every
``rdN_req_ready`` that has room. A read accepted after that sees every
record of the commit.

A ``cycle_start`` that arrives while ``commit_done`` is low is counted.
The next commit opens as soon as the current one is done, and
``commit_done`` stays low until no commit is waiting. Up to three commits
can wait. A fourth ``cycle_start`` while three wait sets
``ERROR.commit_overflow`` and is lost, although its end record is still
appended to the log. A ``cycle_start`` sampled on the edge on which the
open commit completes is counted, because the next waiting commit opens
on that edge. At most 63 end records wait for room in a full log,
and the end record of any further ``cycle_start`` is lost.

Records and global order
~~~~~~~~~~~~~~~~~~~~~~~~

Records are 64 bits wide on every link:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Source ID
   * - 59
     - End flag. An end record closes its source's design cycle and
       carries zero address and data.
   * - 58:44
     - Sequence number, per source, from 0 after the sender's core reset,
       incremented by 1 (modulo 2^15) for every record that it sends, end
       records included.
   * - 43:32
     - Word address
   * - 31:0
     - Data

A source takes part in a commit when its bit is set in the source mask
in force, which is ``SOURCE_MASK`` as it stood when the commit opened.
An end record that finds the log full waits for a free entry, and
``wr_ready`` stays low meanwhile, so no write passes it.
The commit takes records in rounds. In each round it visits the taking
part sources in ascending source ID and takes each one's next record. A
source whose next record is its end record is drained and is skipped in
the later rounds. The commit ends when every taking part source is
drained. If a source has no record waiting and is not drained, the
commit waits for it.

This order depends only on the records, never on when they arrive, so
every chip applies the same records in the same order. Records are
applied in that order: after the commit, each word holds the data of the
last record to its address. A mask with no bit set gives a commit that
ends at once.

Apply groups
~~~~~~~~~~~~

During a commit the block writes the records to the banks in apply
groups of up to four write records, taken in the global order. A group
holds the oldest waiting write records and ends before the first that
goes to the bank of an earlier record of the group, the same address
included.

Apply rate
~~~~~~~~~~

In each clock the block takes at most four records of the global order,
end records included, and at most one from each receive link (source ID
bits 1:0). When enough records wait and no read is held, it issues one
group in every clock.

Take a commit with no read held. Split its records, end records
included, in the global order into groups of at most four records, each
starting at the first record not yet taken and holding as many records
as the group rule allows for its write records. Let N be the number of
these groups. Split them again so that the records of a group also come
from distinct links, and let M be the number of these groups.
``commit_done`` then rises no earlier than N clocks after the edge that
samples ``cycle_start``, and no later than M + 5 clocks after the later
of two edges: the edge that samples ``cycle_start``, and the edge on
which the commit's last record arrives. Reads that are held can only add
clocks.

The later edge counts because a commit that takes this chip's own source
never has all its records queued before the opening edge. The chip's own
end record is appended on that edge and comes back through the fabric
after it. The rate of four records a clock therefore holds when
consecutive records of the global order come from the four links, as
when every source takes part. With a single source, a commit takes one
record a clock.

Transmit link
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``tx_valid``
     - out
     - A record is on ``tx_data``. One clock per record.
   * - ``tx_data[63:0]``
     - out
     - Record.
   * - ``tx_credit``
     - in
     - Each clock in which it is high grants one credit.
   * - ``tx_up``
     - out
     - The transmitter is up. Low while the core is in reset.

The block sends the log's records in order, one per credit. It holds no
credit after a core reset and waits for the neighbor to grant them after
``tx_up`` rises. It holds at most 64 credits; a credit beyond that sets
``ERROR.credit`` and is dropped. Records can be sent back to back, one per
clock. A record leaves the log, and spends its credit, when it is read
out for sending, two clocks before it is on ``tx_data``.

Receive links
-------------

Four receive links, K = 0 to 3, each with these signals:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``rxK_valid``
     - in
     - A record is on ``rxK_data``.
   * - ``rxK_data[63:0]``
     - in
     - Record.
   * - ``rxK_credit``
     - out
     - Returns one credit for the queue on ``rxK_credit_queue``.
   * - ``rxK_credit_queue[1:0]``
     - out
     - Queue of the returned credit.
   * - ``rxK_up``
     - out
     - The receiver is up. Low while the core is in reset.

Source s arrives on link s mod 4. Each link's buffer holds four queues of
16 entries, one for each of its sources, and the queue of a record is its
source ID bits 3 to 2. The neighbor may send a record only with a credit
for its queue. After ``rxK_up`` rises, the link returns 16 credits for
each of its four queues, at most one credit a clock, in an order that is
free. After that it returns one credit for each entry that the commit
frees. A credit return can be delayed by a few clocks but is never lost
while the core is up.

A received record is checked as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Source ID bits 1:0 differ from K, or the source's bit is clear in
       ``SOURCE_MASK`` as written
     - Dropped, ``ERROR.foreign`` set, its credit returned. A record of one
       of the link's own sources sets that source's expected sequence
       number to its own number plus 1.
   * - Its queue already holds 16 entries
     - Dropped, ``ERROR.overflow`` set, no credit returned. The expected
       sequence number does not change.
   * - Sequence number differs from the one expected for its source
     - Kept, ``ERROR.sequence`` set, and the expected number follows the
       received one.

The expected sequence number of every source is 0 after a core reset.
A record sampled on the edge on which a ``SOURCE_MASK`` write takes
effect is checked against the new value.

AXI4-Lite port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - Write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - Read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data.
   * - ``err_irq``
     - out
     - Error interrupt, from an ``aclk`` register.

The slave handles one transaction at a time. It accepts a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, raising
``s_axi_awready`` and ``s_axi_wready`` together for one clock, and a read
when ``s_axi_arvalid`` is high. When a write and a read wait together, the
write goes first. A write waits only once both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and a read offered before then is served
first. The address bits 1:0 are ignored. Responses are OKAY
(0), SLVERR (2) or DECERR (3):

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - Address not in the register map
     - DECERR. A write has no effect, a read returns 0.
   * - Write with ``s_axi_wstrb`` other than 0xF
     - SLVERR, no effect.
   * - Core register (0x100 and up) while the core is in reset
     - SLVERR, no effect, a read returns 0.
   * - Write to a read-only register
     - OKAY, no effect.

Where several cases apply, the first in the table gives the response.

A core register write takes effect in ``clk`` before the write response
is sent. A core register read returns the value sampled in ``clk`` after
the read address is accepted.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Clock
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - aclk
     - 0x444D0110
     - [31:16] 0x444D, [15:8] version 1, [7:0] number of banks (16).
   * - 0x004
     - ``IRQ_ENABLE``
     - RW
     - aclk
     - 0
     - [0] enables ``err_irq``.
   * - 0x008
     - ``IRQ_STATUS``
     - RO
     - aclk
     - 0
     - [0] a core ``ERROR`` bit is set, [1] ``PARITY_LOG`` is valid,
       [2] the core is out of reset.
   * - 0x00C
     - ``PARITY_LOG``
     - RW1C
     - aclk
     - 0
     - [31] valid, [17:16] failing halves (bit 16 for data bits 15:0),
       [12:8] bank, [7:0] row. While not valid, it copies
       ``PARITY_CAPTURE`` when that is valid. Writing 1 to bit 31 clears
       it. A core reset leaves it unchanged.
   * - 0x100
     - ``SOURCE_ID``
     - RW
     - clk
     - 0
     - [3:0] this chip's source ID. In force from the next clock.
   * - 0x104
     - ``SOURCE_MASK``
     - RW
     - clk
     - 0x0001
     - [15:0] sources that take part. In force from the next commit
       opening. Reads return the written value.
   * - 0x108
     - ``ERROR``
     - RW1C
     - clk
     - 0
     - Sticky: [0] parity, [1] overflow, [2] foreign, [3] sequence,
       [4] credit, [5] commit_overflow. Writing 1 clears a bit. An event
       in the same clock as the clear sets the bit.
   * - 0x10C
     - ``STATUS``
     - RO
     - clk
     - 0
     - [0] a commit is open, [3:2] commits waiting, [14:8] transmit
       credits held, [22:16] log entries in use. A record leaves the log,
       and spends its credit, when it is read out for sending, two clocks
       before it is on ``tx_data``.
   * - 0x110
     - ``READS``
     - RO
     - clk
     - 0
     - Reads accepted, all ports, modulo 2^32.
   * - 0x114
     - ``WRITES``
     - RO
     - clk
     - 0
     - Writes accepted on the write port.
   * - 0x118
     - ``RECORDS``
     - RO
     - clk
     - 0
     - Records applied to the banks.
   * - 0x11C
     - ``COMMITS``
     - RO
     - clk
     - 0
     - Commits completed.
   * - 0x120
     - ``CONFLICTS``
     - RO
     - clk
     - 0
     - Port-clocks in which a port's oldest request lost arbitration.
   * - 0x124
     - ``PARITY_ERRORS``
     - RO
     - clk
     - 0
     - Reads with a parity error.
   * - 0x128
     - ``PARITY_CAPTURE``
     - RO
     - clk
     - 0
     - Same layout as ``PARITY_LOG``. Holds the first parity error after
       ``ERROR.parity`` was last clear, and is cleared with it. Of several
       parity errors in one clock, it holds the one of the lowest-numbered
       bank.

Bits that the table does not name read as 0, and writes to them are
ignored.

``err_irq`` is high when ``IRQ_ENABLE[0]`` is set and either a core
``ERROR`` bit is set or ``PARITY_LOG`` is valid. It is a register on
``aclk``. It rises within three ``aclk`` clocks after the edge that
samples the event, and follows a register write within two ``aclk``
clocks of the write response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Reads from several ports to one bank in one clock
     - The lowest-numbered port is served first, the rest in later clocks
       in port order.
   * - Reads from several ports to one address
     - All return the same value.
   * - A read and a write to one address
     - The read returns the value from before the commit that applies the
       write.
   * - A read accepted on the edge that samples ``cycle_start``
     - Returns the value from before the commit.
   * - A write accepted on the edge that samples ``cycle_start``
     - Belongs to the design cycle that closes.
   * - A write when the log is full or the design cycle holds 63 writes
     - Not accepted. ``wr_ready`` stays low until room is made or the
       next design cycle opens.
   * - ``cycle_start`` while ``commit_done`` is low
     - Counted. The next commit opens when the current one ends.
   * - ``SOURCE_MASK`` write while ``commit_done`` is low
     - Not allowed. The receive links check records against the new value
       at once, so the open commit can lose records that it still needs
       and never complete.
   * - ``SOURCE_ID`` write
     - In force from the next clock. Records accepted afterwards carry
       the new ID. Write it before the first write or ``cycle_start``
       after a core reset, and never while writes of this chip are in
       the log.
   * - Records of two sources in the same apply group to one address
     - The later record in the global order wins.
   * - A core register write and an ``ERROR`` event in the same clock
     - The event wins: the bit stays set.
   * - Any transfer during a reset of its own domain
     - None is accepted, since every ready is low.
   * - A core register access during a core reset
     - SLVERR, no effect.

Chip integration
----------------

The block is one unit of a mirrored region. The rules below are not
visible in one block's ports, and the board must keep them.

* A core reset of any chip's unit loses its log and its receive queues,
  and the sequence numbers of its records restart at 0. Every unit of
  the mirrored region and its link fabric must then be reset together,
  and the design memory reloaded through commits before reads of it are
  trusted. A sequence error on other chips shows a reset that broke
  this rule.
* Each link neighbor must be out of reset before ``rst_n`` is released,
  and ``rst_n`` must be asserted whenever a link neighbor is reset. While
  a link's ``up`` output is low, the neighbor sends nothing and counts no
  credits on that link, and it counts from zero when ``up`` rises.
* Software writes ``SOURCE_ID`` and ``SOURCE_MASK`` before the first
  write or ``cycle_start`` after a core reset. It changes ``SOURCE_MASK``
  only while ``commit_done`` is high on every chip of the region, and on
  every chip before any chip samples the next ``cycle_start``.
* A chip leaves the region by issuing no write in the design cycle that
  the next ``cycle_start`` closes, after every chip's mask has lost its
  bit. Its end record for that cycle is dropped as foreign on every chip,
  so software clears ``ERROR.foreign`` after a leave. Until it joins
  again, each ``cycle_start`` that this chip samples sends an end record
  that sets ``ERROR.foreign`` on every chip, so hold its ``cycle_start``
  low. A chip joins only
  after every chip's mask has its bit, and sends nothing before.
* ``clk`` and ``aclk`` must reach their pins with at most 20 ps of skew
  between them at every corner. The constraints add this to the setup
  and hold uncertainty of every path between the two clocks.
* A design cycle holds at most 63 writes of one chip.

Overrun flag (revision ``dmu_overrun``)
---------------------------------------

The revision ``dmu_overrun`` adds one sticky error bit, ``ERROR.overrun``.
It is set when the board starts a design cycle before the unit has
raised ``commit_done`` for the commit that is open. The ``cycle_start``
itself is handled exactly as in the base. Every other part of this
document holds for the revision unchanged, and ``ID`` still reads
0x444D0110.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bit
     - Access
     - Clock
     - Reset
   * - 0x108
     - ``ERROR``
     - [6] overrun
     - RW1C
     - clk
     - 0, by ``rst_n`` only

The bit uses the free bit 6 of ``ERROR`` and behaves like the other bits
of that register. ``IRQ_STATUS[0]`` and ``err_irq`` include it, so an
overrun raises ``err_irq`` within three ``aclk`` clocks, as every core
error does. ``IRQ_ENABLE[0]`` enables it together with every other error
source, and the bit has no enable or mask of its own.

Setting the bit
~~~~~~~~~~~~~~~

A rising ``clk`` edge sets the bit when it samples ``cycle_start`` high
while ``commit_done`` is low, and the core is out of reset. Here,
``commit_done`` means the value driven before that edge. The bit reads
as set from the next ``clk`` edge on.

.. list-table::
   :header-rows: 1

   * - ``cycle_start`` sampled
     - Outcome
   * - While a commit is open or waiting
     - The bit is set.
   * - On the edge that completes the open commit, on which
       ``commit_done`` would rise
     - The bit is set, because ``commit_done`` is still low when
       ``cycle_start`` is sampled. The next commit opens on that edge, so
       ``commit_done`` stays low.
   * - In the first clock in which ``commit_done`` is high, or later
     - The bit is not set.
   * - Up to and including the second rising ``clk`` edge after ``rst_n``
       rises
     - The core is still in reset and ignores ``cycle_start``. The bit
       stays clear.
   * - On the third rising ``clk`` edge after ``rst_n`` rises, on which
       ``commit_done`` rises
     - The bit is set, as on any edge on which ``commit_done`` rises.
   * - While waiting commits are full, so that ``ERROR.commit_overflow``
       is set
     - Both bits are set.

With no bit set in ``SOURCE_MASK``, a commit completes on the edge after
the edge that opens it. Two ``cycle_start`` pulses one clock apart
therefore set the bit, and two pulses two clocks apart do not.

Clearing the bit
~~~~~~~~~~~~~~~~

Writing 1 to bit 6 of ``ERROR`` clears the bit, and writing 0 leaves it
unchanged. An overrun whose set falls in the same ``clk`` edge as a clear
keeps the bit set, as for every ``ERROR`` bit, so a clear can never hide
an overrun that software has not read.

To place a clear against an overrun from the ports, let S be the
``clk`` edge on which a read of ``ERROR`` samples the register. The read
shows an overrun whose ``cycle_start`` was sampled on edge S-2 or earlier.
A write of ``ERROR`` that starts on the same ``aclk`` edge as that read
takes effect on edge S. It clears an overrun sampled on S-2 or earlier,
and it leaves the bit set for an overrun sampled on S-1, whose set falls
on S.

Resets
~~~~~~

``rst_n`` clears the bit, like every core error bit, and ``err_irq`` then
falls through its ``aclk`` register, with ``IRQ_ENABLE`` kept. While the
core is in reset, an access to ``ERROR`` ends with SLVERR.

``aresetn`` leaves the bit unchanged, and a ``cycle_start`` during an AXI
reset still sets it. ``err_irq`` is low during the AXI reset. Because
``aresetn`` clears ``IRQ_ENABLE``, ``err_irq`` stays low afterwards until
you set ``IRQ_ENABLE`` again. It then rises within two ``aclk`` clocks of
the write response.

Implementation
~~~~~~~~~~~~~~

The revision adds two ``clk`` registers to ``dmu_counters``. They sit
beside the other sticky error bits and need no new clock, gate or
synchronizer.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Function
   * - ``err_overrun_q``
     - clk
     - Holds ``cycle_start`` AND NOT ``commit_done``, like the other
       error event registers.
   * - ``error_q[6]``
     - clk
     - The sticky bit, set over clear.

The bit joins the OR of the ``ERROR`` bits, which the ``aclk`` interrupt
register of ``err_irq`` samples. This is the same single-cycle path
between the two related clocks that the other core errors take. The bit
could not be an ``aclk`` register, because ``aclk`` samples only every
other ``clk`` edge and would miss a one-clock ``cycle_start``.

Coalescing (revision ``dmu_coalesce``)
--------------------------------------

The revision ``dmu_coalesce`` is the revision ``dmu_overrun`` with
coalescing in the apply window. Within an apply group, a later record to
the address of an earlier record replaces it, so the group no longer
ends at that bank. Every other part of this document, the overrun flag
included, holds for the revision unchanged, and ``ID`` still reads
0x444D0110.

Apply groups
~~~~~~~~~~~~

The revision changes the group rule of the base (see Apply groups under
Design cycle and commit). A group now ends before the first write record
that goes to the bank of an earlier write record of the group at another
row, and a record to an address already in the group joins that group.
The pick rule and the bounds of Apply rate hold with this group rule.

.. list-table::
   :header-rows: 1

   * - Case within one group
     - Outcome
   * - Two or more records to one address, next to each other or apart
     - The last of them in the global order is written. Each earlier one
       is replaced and never reaches its bank.
   * - A replaced record
     - It keeps its position. It counts towards the four records of its
       group and towards the apply rate, and the records behind it keep
       their order.
   * - A record to the bank of an earlier record at another row
     - The group ends before it, as in the base, and it starts the next
       group.
   * - The word that is written
     - It takes the last record's data, with both parity bits generated
       from that data by the bank, as for every write. Records carry no
       parity, so a replaced record can neither cause nor hide a parity
       error.

Records in different groups are never coalesced. A record to an address
that the previous group wrote is applied in its own group, after the
earlier write.

Which records share a group depends on when they reach the window, so it
can differ between chips and between runs. You can see it at the ports
only in the duration of a commit. Reads are held while a commit is open,
and after the commit every word holds the data of the last record to its
address in the global order, exactly as in the base (see Records and
global order).

Counters, log and errors
~~~~~~~~~~~~~~~~~~~~~~~~

The write log, the transmit link and the receive links see every record,
as in the base. ``RECORDS`` counts every write record that a commit
takes, replaced records included, so it reads the same as in the base
and on every chip. No register counts or shows replaced records, and
coalescing sets no ``ERROR`` bit.

Implementation
~~~~~~~~~~~~~~

The revision changes ``dmu_apply`` alone and adds no register, clock
gate or clock. A row compare stands beside each of the six bank compares
of positions 0 to 3, so the one-cycle loop of the apply window gains one
gate level.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Change
   * - ``valid_q``, ``entry_q``
     - clk, and its window gate
     - Shift by the group count, which now includes records to an address
       that the group already holds.
   * - ``lane_bank``
     - clk
     - A replaced record's lane selects no bank. ``lane_valid`` stays set
       for it, so that ``RECORDS`` counts it.

Source mask write guard (revision ``dmu_mask_guard``)
------------------------------------------------------

The revision ``dmu_mask_guard`` is the revision ``dmu_coalesce`` with a
guard on writes of ``SOURCE_MASK``. In the earlier revisions the receive
links check records against the mask as written, at once, so a mask write
while a commit is open can drop records that the commit still needs, and
that commit never completes. The revision refuses such a write: it
completes with SLVERR and leaves the mask unchanged. Every other access,
reads of ``SOURCE_MASK`` included, and every other part of this document
hold for the revision unchanged, the overrun flag and coalescing included.
The base rule that a mask write while ``commit_done`` is low is not
allowed becomes the refusal described here.

``ID`` reads 0x444D0210, so that software can tell the stepping:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Clock
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - aclk
     - 0x444D0210
     - [31:16] 0x444D, [15:8] version 2, [7:0] number of banks (16).

The serving edge
~~~~~~~~~~~~~~~~

Every core register access that passes the earlier checks of the
AXI4-Lite port (see The guard) is served on one ``clk`` edge, the third
rising ``clk`` edge after the ``aclk`` edge that accepts it. A write is
accepted on the ``aclk`` edge on which ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wvalid`` and ``s_axi_wready`` are all high,
and a read on the edge on which ``s_axi_arvalid`` and ``s_axi_arready``
are both high. The serving edge therefore lies midway between two
``aclk`` edges. A write takes effect on it, a read samples its register
on it, and the response is loaded on the next ``aclk`` edge. An access
that starts while the slave is idle, with its valids high before an
``aclk`` edge A, is accepted on the ``aclk`` edge after A and served on
the fifth ``clk`` edge after A. An access that the earlier checks refuse
ends with SLVERR on the ``aclk`` edge after the one that accepts it.

The guard
~~~~~~~~~

A write of ``SOURCE_MASK`` is refused when its serving edge samples
``commit_done`` low or ``cycle_start`` high. The decision is made once, on
that edge, and it sets both the mask and the response, so a write is
never applied with SLVERR or refused with OKAY.

.. list-table::
   :header-rows: 1

   * - Serving edge samples
     - Response
     - Mask
   * - ``commit_done`` high and ``cycle_start`` low
     - OKAY
     - Takes the written value on the serving edge. The receive links
       check records against it at once, and the next commit opens with
       it.
   * - ``commit_done`` low (a commit open or waiting)
     - SLVERR
     - Unchanged.
   * - ``cycle_start`` high
     - SLVERR
     - Unchanged. The commit that this ``cycle_start`` opens, or counts,
       takes the mask in force before the write.

The ``cycle_start`` term is needed because ``commit_done`` is a register
output and is still high on the edge that samples ``cycle_start`` and
opens a commit. A write applied on that edge would reach the receive
links after the commit had taken the old mask, and they would drop
records that the commit needs.

The earlier checks of the AXI4-Lite port come first. A write with
``s_axi_wstrb`` other than 0xF, or one served while the core is in reset,
ends with SLVERR and has no effect, as in the base.

Software
~~~~~~~~

A refused write can be repeated once ``commit_done`` is high, and it then
takes effect like any write between commits. Because a write can be
refused, a driver checks the response of every ``SOURCE_MASK`` write, or
reads the mask back, before it relies on the new value. ``STATUS`` shows
whether a commit is open or waiting, but a ``cycle_start`` can arrive
between a read of ``STATUS`` and the write, so only the response or the
read-back settles it. The write is refused rather than held, because a
held write would stall the AXI4-Lite port for as long as a commit waits on
a remote end record.

Between commits, a mask write still takes effect at once at the receive
links. The rules of Chip integration for a chip that leaves or joins the
region stand unchanged, and they keep that chip's records out of the
queues while its bit changes.

Where requests meet
~~~~~~~~~~~~~~~~~~~

In the table below, S is the serving edge of a ``SOURCE_MASK`` write, or
the edge on which it would be served for a write that the earlier checks
refuse, E
is a ``clk`` edge that samples ``cycle_start`` while ``commit_done`` is
high, C is the edge on which ``commit_done`` rises at the end of a commit,
R is the edge on which ``commit_done`` and the readies rise after a core
reset (the third rising ``clk`` edge after ``rst_n`` rises), and H is the
``aclk`` edge that accepts the write.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - S = E - 2 or S = E - 1
     - OKAY. The commit that opens on E takes the new mask.
   * - S = E
     - SLVERR, mask unchanged. The commit opens with the mask in force
       before the write.
   * - S = E + 1 or S = E + 2, with the commit still open
     - SLVERR, mask unchanged.
   * - S = C
     - SLVERR, mask unchanged, because C samples ``commit_done`` low.
       With no bit set in ``SOURCE_MASK`` a commit completes on the edge
       after the edge that opens it, so C = E + 1.
   * - S = C + 1, the first clock in which ``commit_done`` is high
     - OKAY, unless C + 1 samples ``cycle_start``. With no bit set in
       ``SOURCE_MASK`` this is S = E + 2.
   * - While commits are waiting, including the edge on which one
       commit completes and the next opens
     - SLVERR, mask unchanged. ``commit_done`` stays low throughout.
   * - S = R + 1 or earlier
     - SLVERR, no effect, because the register port still sees the core
       in reset. The mask keeps its reset value 0x0001.
   * - S = R + 2 or later
     - Served like any write. A ``cycle_start`` sampled on R or later
       opens a commit as usual, and a write served while that commit is
       open is refused.
   * - ``rst_n`` falls before S
     - SLVERR, no effect. The core reset sets the mask to 0x0001.
   * - ``rst_n`` falls after S, before the response
     - The response decided on S. The core reset then sets the mask to
       0x0001.
   * - While ``aresetn`` is low
     - No write is accepted.
   * - ``aresetn`` falls after H and is low on the next ``aclk`` edge
       (H + 2)
     - The write is not served and has no effect. Its response is lost.
   * - ``aresetn`` falls after H + 2, before the response
     - The write is served on S, with the guard. Its response is lost, so
       read the mask back.
   * - After ``aresetn`` alone in mid-commit
     - The commit goes on with the mask in force. A mask write is refused
       until ``commit_done`` rises, and can then be repeated.
   * - A read of ``SOURCE_MASK`` while the core is up
     - Unchanged, in a commit too. It returns the mask in force, never
       the value of a refused write.

Implementation
~~~~~~~~~~~~~~

The revision is a metal-only change on the ``dmu_coalesce`` database and
adds no register, clock gate or clock. The guard uses the commit state
that ``dmu_counters`` already receives for ``STATUS``, and ``cycle_start``
joins it from the port.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Change
   * - ``source_mask``
     - clk
     - Written only when the serving edge sees no open commit and no
       ``cycle_start``.
   * - ``ack_rdata``
     - clk, and its answer gate
     - For a write, bit 0 returns the refusal. A write's answer carries no
       data, so the answer registers stay as they are.
   * - ``resp_q``
     - aclk
     - SLVERR when a write's answer has bit 0 set, beside the core-reset
       case.
