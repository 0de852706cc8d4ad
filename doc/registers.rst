=============================
Registers and their crossings
=============================

1 Design
========

The register block is an AHB-Lite slave on ``fab_clk``. It holds the two
limits that the core uses (``REQ_CREDITS``, ``TAG_LIMIT``) and fabric copies
of a status word and three error counters that live in the core domain.
Values cross between the two clocks by two four-phase request and acknowledge
handshakes, each with a held data word. The block is ``tsr_regs``, with its
fabric side in ``tsr_regs_fabric`` and its core side in ``tsr_regs_core``.

The slave has zero wait states. ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` is always OKAY. Read data is registered, so it is driven from
the clock edge that ends the address phase.

2 Register map
==============

The registers below are decoded on ``ahb_haddr[11:2]``. Unused bits read 0.

====== ============ ====== ===== ===========================================================
Offset Name         Access Reset Bits
====== ============ ====== ===== ===========================================================
0x000  REQ_CREDITS  RW     16    [4:0] request beats the block may have outstanding
0x004  TAG_LIMIT    RW     128   [7:0] tags in use at most
0x008  STATUS       RO     0     [6:0] slots in use, [15:8] tags in use,
                                 [20:16] request beats outstanding
0x00C  ERR_TAG      RO     0     [15:0] beats dropped for an unknown tag, saturating
0x010  ERR_POS      RO     0     [15:0] beats dropped for a bad position, saturating
0x014  ERR_REPEAT   RO     0     [15:0] beats dropped for a repeated position, saturating
====== ============ ====== ===== ===========================================================

The core uses ``min(REQ_CREDITS, 16)`` and ``min(TAG_LIMIT, 128)``. A value
of 0 stops requests or new packets.

3 Access rules
==============

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are all 1. The rules are:

- A write changes a register only when ``ahb_hsize`` is a word (3'b010).
  Byte and halfword writes are ignored.
- Writes to a read-only register or to any other offset are ignored.
- A read returns the whole word, whatever its size. Other offsets read 0.
- A read in the cycle after a write to the same register returns the new
  value, because the read data is taken from the register's next value.
- A transfer is accepted in the first cycle after ``fab_rst_n`` rises.
  While ``fab_rst_n`` is low, no transfer is accepted and a write in its data
  phase is dropped.

4 Clock-domain crossings
========================

4.1 Image to the core
---------------------

The image ``{REQ_CREDITS, TAG_LIMIT}`` (13 bits) is sent once after every
write to either register and once after either reset ends. The fabric side
loads the held word and raises the request in the same cycle. The core takes
the word into ``cfg_req_credits`` and ``cfg_tag_limit`` in the cycle in which
its synchronized request is high and its acknowledge is still low, and
raises the acknowledge. The request falls when the acknowledge is seen, and
the acknowledge falls when the low request is seen.

A send starts only when the request and the synchronized acknowledge are both
low, and the request has been low for two fabric cycles. The second condition
covers a request cut short by a fabric reset. The core can then still hold
the request high in its synchronizer, and its capture must not meet a
changing word.

The core also returns a level ``image_loaded``, cleared by a core reset and
set when an image is taken. The fabric starts a send while it sees this level
low, so the image is sent again after a core reset of any length.

4.2 Snapshot to the fabric
--------------------------

The snapshot ``{STATUS, ERR_TAG, ERR_POS, ERR_REPEAT}`` (68 bits) is sent
continuously. A new send starts whenever the previous one has been
acknowledged, the synchronized acknowledge is low, and the request has been
low for eight core cycles. Eight core cycles (5.9 ns) are longer than the two
fabric cycles (4 ns) for which the fabric synchronizer can still hold a
request that a core reset cut short.

4.3 Flops at the crossings
--------------------------

Every synchronizer is a two-flop ``tsr_sync``, and only its first stage
samples a signal of the other domain. The held words are not reset. They are
qualified data, taken only under an enable that follows from a synchronizer
output of the same domain.

=========================== ====================== ====== ===========================================
Flop                        Source                 Clock  Kind
=========================== ====================== ====== ===========================================
``u_image_request_sync``    ``image_request``      core   synchronizer
``u_snapshot_ack_sync``     ``snapshot_ack``       core   synchronizer
``u_image_ack_sync``        ``image_ack``          fabric synchronizer
``u_image_loaded_sync``     ``image_loaded``       fabric synchronizer
``u_snapshot_request_sync`` ``snapshot_request``   fabric synchronizer
``cfg_*`` (core copies)     ``image_word``         core   qualified by ``u_image_request_sync``
STATUS and counter copies   ``snapshot_word``      fabric qualified by ``u_snapshot_request_sync``
=========================== ====================== ====== ===========================================

The held words must reach their capture flops within one period of the
receiving clock (740.7 ps into the core, 2000 ps into the fabric), and the
constraints must bound these paths with a maximum delay.

The core domain does not use ``fab_rst_n``. A fabric reset reaches the core
only as a new image with the default values.

5 Resets
========

A reset of one domain alone affects the registers, the core copies and the
counters as given below. The held word of a handshake is never reset, and it
never changes while its request is high.

============================ ================================== ==================================
Item                         Fabric reset alone                 Core reset alone
============================ ================================== ==================================
REQ_CREDITS, TAG_LIMIT       16 and 128                         unchanged
``cfg_*`` (core copies)      keep their value until the         16 and 128 until the image
                             default image arrives              arrives
Error counters (core)        unchanged                          0
Status and counter copies    0 until the next snapshot arrives  keep their value until the next
                                                                snapshot, which shows 0 counters
============================ ================================== ==================================

The order of the two resets at power-up is given in the TSR Block Interface
Specification, section 8.

6 Delays
========

The worst-case delays are derived from the synchronizer latency. A signal
that changes at the source is acted on at most four receiving edges later
(three, plus one when the first stage goes metastable and resolves to the
old value). A whole handshake then takes at most 8 fabric and 8 core cycles.

The table below gives each delay with its bound, the bound without a
metastable stage, and the largest value measured in a simulation of the block
alone, at 21 start phases of the core clock with both clocks at their
functional periods.

==================================== ================== ===================== =========
Delay                                Bound              Without metastability Simulated
==================================== ================== ===================== =========
Write data phase to ``cfg_*``        7 fabric + 12 core 5 fabric + 9 core     16.2 ns
                                     (22.9 ns)          (16.7 ns)
Counter change to its fabric copy    12 fabric + 8 core 9 fabric + 6 core     20.6 ns
                                     (29.9 ns)          (22.4 ns)
==================================== ================== ===================== =========

A write whose data phase ends in the same cycle as a send starts is carried
by that send. The worst case is a send that started one fabric cycle earlier
with the old value, which must finish before the next one starts.

Within one handshake after a core reset, a counter change can take one more
handshake to reach the fabric. The reset can cut a request that the fabric
then acknowledges, and that acknowledge can end the next request before the
fabric has seen it. That snapshot is lost and the following one carries the
value. The largest delay measured in that case was 25.8 ns.

The image reached the core at most 8.2 ns after a fabric reset ended and
15.6 ns after a core reset ended, in the same simulations.
