Interface
=========

Orpharion-SVU is seen from outside through its pins and its AXI4-Lite registers. This document gives every port, the dispatch op encoding, the result of every op, the register map, and the outcome wherever two requests meet on one address or resource. Times are in core_clk cycles unless stated. A transfer on a valid/ready port happens at a rising core_clk edge at which both are high at the pins.

Ports
-----

West edge
~~~~~~~~~

=================  =====  ======  ===========================================================
port               dir    width   meaning
=================  =====  ======  ===========================================================
core_clk           in     1       core clock, 1.1 GHz (909 ps)
core_rst_n         in     1       core-domain reset, low active, asserted asynchronously
cfg_rst_n          in     1       configuration-domain reset, low active, asserted asynchronously
disp_valid         in     1       an op is offered
disp_ready         out    4       context c accepts an op while bit c is high
disp_ctx           in     2       context of the offered op
disp_op            in     64      the op word (see `Op word`_)
ld_valid           in     1       a load beat is offered
ld_ready           out    4       context c accepts a load beat while bit c is high
ld_ctx             in     2       context of the offered beat
ld_data            in     256     load data beat
st_valid           out    1       a store beat is offered
st_ready           in     1       the store beat is taken
st_ctx             out    2       context of the store op
st_tag             out    8       the store op's tag field
st_beat            out    2       beat number 0 to 3
st_data            out    256     store data beat
axi_awvalid        in     1       AXI4-Lite write address channel
axi_awready        out    1
axi_awaddr         in     12
axi_wvalid         in     1       AXI4-Lite write data channel
axi_wready         out    1
axi_wdata          in     32
axi_wstrb          in     4
axi_bvalid         out    1       AXI4-Lite write response channel
axi_bready         in     1
axi_bresp          out    2
axi_arvalid        in     1       AXI4-Lite read address channel
axi_arready        out    1
axi_araddr         in     12
axi_rvalid         out    1       AXI4-Lite read data channel
axi_rready         in     1
axi_rdata          out    32
axi_rresp          out    2
cfg_clken          out    1       high in the core_clk cycle that ends with a cfg_clk rising edge
l2_in_valid        in     1       L2 array load bus, valid
l2_in_bus          in     576     L2 array load bus: data, ECC and tag, passed through unchanged
scan_en            in     1       scan shift enable
scan_in            in     16      scan chain inputs
scan_out           out    16      scan chain outputs
=================  =====  ======  ===========================================================

East edge
~~~~~~~~~

=================  =====  ======  ===========================================================
port               dir    width   meaning
=================  =====  ======  ===========================================================
mac_op_valid       out    1       a beat of operands for the multiply-add row
mac_op_a           out    256     first source beat (vs1)
mac_op_b           out    256     second source beat (vs2)
mac_op_c           out    256     third source beat (vs3)
mac_op_func        out    3       the op code's low three bits
mac_op_tag         out    9       {ctx[1:0], vd[4:0], beat[1:0]}
mac_res_valid      in     1       a result beat from the row
mac_res_data       in     256     result beat
mac_res_tag        in     9       the tag that went out with the operands
chain_valid        out    1       a beat for the array's operand chain
chain_data         out    256     source beat (vs1)
chain_tag          out    9       {ctx[1:0], vd[4:0], beat[1:0]}
l2_out_valid       out    1       L2 array load bus, valid, two cycles after l2_in_valid
l2_out_bus         out    576     L2 array load bus, two cycles after l2_in_bus
=================  =====  ======  ===========================================================

Every port is registered inside the block. An output changes only on a core_clk rising edge, and the AXI4-Lite outputs only on a cfg_clk rising edge. The AXI4-Lite inputs are sampled on cfg_clk rising edges.

cfg_clk is core_clk divided by two inside the block. Its rising edges are exactly the core_clk rising edges that end a cycle in which cfg_clken is high. cfg_clken is never high in two consecutive cycles, in any state, and it alternates in every cycle except for one gap during a cfg reset (see `Resets`_). The outside AXI4-Lite master runs on core_clk with cfg_clken as its enable: it changes its AXI4-Lite outputs only at cfg_clk edges and samples the slave's outputs only at cfg_clk edges. Every AXI4-Lite path is therefore timed at the cfg_clk period of 1,818 ps, of which 900 ps are outside the block and 918 ps inside.

Dispatch
--------

An op is accepted at an edge at which disp_valid is high and disp_ready[disp_ctx] is high. disp_ready[c] may fall at any edge, also while an op for context c is offered, and the core then holds the op. An op for a context whose queue is full is not accepted, because disp_ready of that context is low. disp_ready[c] is low while context c is disabled in CTRL.

An op that is not accepted may be taken back and offered again later, and an op of another context offered meanwhile. While an op for a context whose queue is full is kept on the pins, no op of another context is taken. disp_ready is a register, so a core that offers the next op of a context whose queue fills under it is refused.

Ops of one context take effect in the order in which they were accepted. Two ops of one context can be in issue together and then alternate their beats, so at the mac_op\_ and chain\_ ports the beats of two ops of one context can interleave. The beats of each op leave in beat order, and beat b of the younger op never leaves before beat b of the older one. Store and load ops keep op order within a context (sections `Load port`_ and `Store port`_). Ops of different contexts are independent, and their relative order at the output ports is free.

Op word
~~~~~~~

=========  ============  ============================================================
bits       field         meaning
=========  ============  ============================================================
5:0        opcode        class in 5:3, function in 2:0
10:6       vd            destination vector register
15:11      vs1           first source vector register
20:16      vs2           second source vector register
25:21      vs3           third source vector register
29:26      pg            governing predicate
31:30      pmode         0 unpredicated, 1 merging, 2 zeroing, 3 reserved
35:32      pd            destination predicate of a compare
40:36      imm           byte offset of EXT
42:41      cvt_fmt       0 none, 1 E4M3, 2 E5M2, 3 reserved
43         cvt_half      0 low half of the beat, 1 high half
45:44      cvt_scale     scale source: 0 none, 1 imm, 2 vs3, 3 reserved
53:46      tag           returned with every store beat on st_tag
63:54      --            ignored
=========  ============  ============================================================

An op with an undefined opcode, or with pmode 3, is dropped when it is accepted and counted in OPS_DROPPED. pmode 3 drops an op of any class, also one that otherwise ignores pmode. disp_ready of its context counts a dropped op as a queue entry at its accept edge and the next edge, so with seven ops queued it falls for two cycles. A dropped op has no other effect.

The conversion fields apply to multiply-add and chain ops and are ignored by every other op. In the base revision `svu` a beat with cvt_fmt 1, 2 or 3 is sent unconverted and counted in CVT_BEATS, and cvt_half and cvt_scale have no effect. The final drop `svu_fp8` widens FP8 to BF16 as section `FP8 widening`_ gives.

Op classes
~~~~~~~~~~

Every op works in four beats of 256 bits. Beat b of an op reads beat b of its sources and writes beat b of its destination. A lane is 32 bits, and beat b holds lanes 0 to 7 of that beat. Predicate word b (32 bits) of a predicate governs beat b, one bit for each byte. Lane i of a beat is active when bit 4i of the governing word is 1, or when pmode is 0.

========  =====  =======  ==================================================================
class     code   name     result in each lane or byte of beat b
========  =====  =======  ==================================================================
0         0      ADD      vd = vs1 + vs2
0         1      SUB      vd = vs1 - vs2
0         2      AND      vd = vs1 & vs2
0         3      ORR      vd = vs1 | vs2
0         4      EOR      vd = vs1 ^ vs2
0         5      BIC      vd = vs1 & ~vs2
0         6      MOV      vd = vs1
1         0      SMIN     vd = signed minimum of vs1 and vs2
1         1      SMAX     vd = signed maximum
1         2      UMIN     vd = unsigned minimum
1         3      UMAX     vd = unsigned maximum
1         4      LSL      vd = vs1 << vs2[4:0]
1         5      LSR      vd = vs1 >> vs2[4:0], logical
1         6      ASR      vd = vs1 >> vs2[4:0], arithmetic
2         0      CMPEQ    pd bit 4i = (vs1 == vs2)
2         1      CMPNE    pd bit 4i = (vs1 != vs2)
2         2      CMPGT    pd bit 4i = (vs1 > vs2), signed
2         3      CMPGE    pd bit 4i = (vs1 >= vs2), signed
2         4      CMPHI    pd bit 4i = (vs1 > vs2), unsigned
2         5      CMPHS    pd bit 4i = (vs1 >= vs2), unsigned
3         0      TBL      vd byte j = vs1 byte vs2[j] when vs2[j] < 32, else 0
3         1      ZIP1     vd byte 2k = vs1 byte k, vd byte 2k+1 = vs2 byte k, k = 0 to 15
3         2      ZIP2     vd byte 2k = vs1 byte 16+k, vd byte 2k+1 = vs2 byte 16+k
3         3      UZP1     vd byte j = byte 2j of {vs2, vs1}
3         4      UZP2     vd byte j = byte 2j+1 of {vs2, vs1}
3         5      EXT      vd byte j = byte j+imm of {vs2, vs1}
3         6      COMPACT  the bytes of vs1 whose bit in pg is 1, in order from byte 0, then zeros
4         0-7    MAC      vs1, vs2 and vs3 to mac_op_a, _b and _c with mac_op_func = code; the result beat is written to vd
5         0      CHAIN    vs1 to chain_data
6         0      LD       four beats from the ld port are written to vd
7         0      ST       vs1 to st_data
========  =====  =======  ==================================================================

{vs2, vs1} is the 64-byte value whose bytes 0 to 31 are the beat of vs1 and bytes 32 to 63 the beat of vs2.

Integer ops (classes 0 and 1) honour pmode. A merging op keeps the old lane of vd in an inactive lane, and so reads vd as a further source. A zeroing op writes 0 to an inactive lane. A compare writes the whole predicate word of pd for each beat: bit 4i is the result of lane i when the lane is active and 0 otherwise, and the other 24 bits are 0. Permutes other than COMPACT ignore pg and pmode. COMPACT reads pg whatever pmode is. Multiply-add, chain, load and store ops ignore pg and pmode.

Sources that an op reads:

=======================  ======================================================================
op                       sources
=======================  ======================================================================
class 0 and 1 but MOV    vs1, vs2, and vd when pmode is 1
MOV                      vs1, and vd when pmode is 1
compare                  vs1, vs2
TBL, ZIP, UZP, EXT       vs1, vs2
COMPACT                  vs1
MAC                      vs1, vs2, vs3
CHAIN                    vs1, and in `svu_fp8` vs3 when cvt_fmt is 1 or 2 and cvt_scale is 2
ST                       vs1
LD                       none
=======================  ======================================================================

pg is read by integer and compare ops with pmode 1 or 2, and by COMPACT.

The vector registers and predicates are not reset. A read of a register that was never written returns an undefined value.

Multiply-add row
----------------

The block sends a beat to the row by raising mac_op_valid for one cycle. The row takes every beat. It returns the result of each beat with mac_res_valid high exactly MAC_LATENCY (4) cycles after the cycle in which mac_op_valid was high at the pins, with the same tag, in the same order. The row's arithmetic is outside the block: the block writes mac_res_data to beat tag[1:0] of register tag[6:2] of context tag[8:7].

A result that arrives in a cycle in which no result is expected is dropped and counted in MAC_DROPPED. A result whose tag differs from the expected one is written where the expected tag points, and counted in MAC_DROPPED as well.

Chain
-----

chain_valid is high for one cycle for each beat of a CHAIN op, with the beat of vs1 and the tag {ctx, vd, beat}. There is no flow control. In `svu_fp8` the beat of vs1 is widened as section `FP8 widening`_ gives.

FP8 widening
------------

The two revisions have the same pins and the same op word. They differ in what a multiply-add or chain op does with the conversion fields, and in the cycle in which its beats reach the pins, which is one core_clk cycle later in `svu_fp8` (Specification, section Final drop). MAC_LATENCY and the chain's lack of flow control are the same in both.

==========================  ==================================  ==================================================
item                        `svu`                               `svu_fp8`
==========================  ==================================  ==================================================
mac_op_a, mac_op_b          beats of vs1 and vs2 as read        widened when cvt_fmt is 1 or 2, else as read
chain_data                  beat of vs1 as read                 widened when cvt_fmt is 1 or 2, else as read
mac_op_c                    beat of vs3 as read                 beat of vs3 as read, never widened
sources of a CHAIN op       vs1                                 vs1, and vs3 when cvt_fmt is 1 or 2 and
                                                                cvt_scale is 2
CVT_BEATS counts            beats with cvt_fmt 1, 2 or 3        beats with cvt_fmt 3, and beats with cvt_fmt
                                                                1 or 2 and cvt_scale 3
==========================  ==================================  ==================================================

The rest of this section applies to `svu_fp8`. A multiply-add or chain op applies one cvt_fmt, cvt_half and scale source to all four of its beats. mac_op_func and the tags are not changed.

Elements
~~~~~~~~

A 256-bit source beat holds 32 FP8 elements, element i in byte i (bits 8i+7:8i). cvt_half h selects elements 16h to 16h+15 of the beat. Element 16h+j becomes BF16 element j of the widened beat, in bits 16j+15:16j, for j = 0 to 15. The other half of the source beat is not sent. With cvt_fmt 1 (E4M3) or 2 (E5M2), mac_op_a and mac_op_b carry the widened beats of vs1 and vs2, and chain_data the widened beat of vs1. mac_op_c carries the beat of vs3 as read whatever the conversion fields are, because c is the addend and is never widened. With cvt_fmt 0 or 3 every operand is the source beat as read, all 32 bytes, and cvt_half and cvt_scale have no effect.

Scale
~~~~~

Each widened element is multiplied by 2^k, where k is a signed exponent. One k applies to the 32 elements of one source beat, so beat b of an op has a k for its a operand (or chain data) and a k for its b operand.

=========  ====================================================  ====================================
cvt_scale  k for mac_op_a and chain_data                         k for mac_op_b
=========  ====================================================  ====================================
0          0                                                     0
1          imm (op word bits 40:36), sign-extended, -16 to 15    the same as for mac_op_a
2          bits 7:0 of beat b of vs3, two's complement,          bits 15:8 of beat b of vs3, two's
           -128 to 127                                           complement, -128 to 127
3          0, and the beat is counted in CVT_BEATS               0
=========  ====================================================  ====================================

With cvt_scale 2, bits 255:16 of the scale beat are ignored, and each beat of the op takes its k from its own beat of vs3, so the four beats can have four different scales. A multiply-add op reads vs3 in any case. With cvt_scale 2 the scale beat is therefore also its c operand, and a multiply-add that needs an addend in c takes its scale from imm or has none. A CHAIN op with cvt_scale 2 reads vs3 as a second source. vs3 then counts in the bank conflicts and in the pending-write rule like any other source (`Where requests meet`_): vs1 and vs3 in one bank at different rows make the op take 8 cycles to issue, and a pending multiply-add or load write to vs3 keeps the op in its queue.

Conversion
~~~~~~~~~~

Let s be bit 7 of the element. A finite nonzero element equals (-1)^s x 1.f x 2^E exactly, with the 7-bit fraction f and the exponent E of the tables below. From E and k the biased result exponent B = E + k + 127 is formed, and the element becomes:

==========================  ================================================================
B                           BF16 result
==========================  ================================================================
B > 254                     {s, 15'h7F7F}, the largest finite BF16 of sign s (saturated)
1 to 254                    {s, B[7:0], f}, exact
B < 1                       {s, 15'h0000}, zero of sign s (flushed)
==========================  ================================================================

Zero, infinity and NaN do not depend on k. The two formats are the OCP 8-bit floating point formats. E4M3 has 4 exponent bits with bias 7, 3 fraction bits, no infinity and one NaN pattern per sign. E5M2 has 5 exponent bits with bias 15 and 2 fraction bits, with infinities and NaNs as in IEEE 754. In the subnormal rows, p is the bit position of the leading one of the fraction field m, and f is the bits of m below that one, shifted to the top of the 7-bit fraction: f = (m - 2^p) << (7 - p).

E4M3 (cvt_fmt 1), element S.EEEE.MMM:

==============  =======================  ===================  ==================  ===================  ========================
class           pattern                  value                E                   f                    BF16 result
==============  =======================  ===================  ==================  ===================  ========================
zero            S.0000.000               0 of sign s          --                  --                   {s, 15'h0000}
subnormal       S.0000.mmm, m > 0        m x 2^-9             p - 9 (p 0 to 2)    (m - 2^p) << (7-p)   from B
normal          S.eeee.mmm, e 1 to 15,   1.m x 2^(e-7)        e - 7               {m, 4'b0000}         from B
                not S.1111.111
largest finite  S.1111.110 (0x7E, 0xFE)  448 of sign s        8                   7'b1100000           from B (0x43E0 or
                                                                                                       0xC3E0 when k is 0)
NaN             S.1111.111 (0x7F, 0xFF)  NaN                  --                  --                   {s, 15'h7FC0}
==============  =======================  ===================  ==================  ===================  ========================

E5M2 (cvt_fmt 2), element S.EEEEE.MM:

==============  =======================  ===================  ==================  ===================  ========================
class           pattern                  value                E                   f                    BF16 result
==============  =======================  ===================  ==================  ===================  ========================
zero            S.00000.00               0 of sign s          --                  --                   {s, 15'h0000}
subnormal       S.00000.mm, m > 0        m x 2^-16            p - 16 (p 0 or 1)   (m - 2^p) << (7-p)   from B
normal          S.eeeee.mm, e 1 to 30    1.m x 2^(e-15)       e - 15              {m, 5'b00000}        from B
largest finite  S.11110.11 (0x7B, 0xFB)  57,344 of sign s     15                  7'b1100000           from B (0x4760 or
                                                                                                       0xC760 when k is 0)
infinity        S.11111.00 (0x7C, 0xFC)  infinity of sign s   --                  --                   {s, 15'h7F80}
NaN             S.11111.mm, m > 0        NaN                  --                  --                   {s, 15'h7FC0}
==============  =======================  ===================  ==================  ===================  ========================

Every FP8 value is exact in BF16 and k only moves the exponent, so a result that is neither saturated nor flushed is exact and no rounding takes place. B > 254 holds exactly when the scaled magnitude exceeds the largest finite BF16 (0x7F7F), and B < 1 exactly when it is below the smallest normal BF16 (0x0080).

A finite element saturates to the largest finite BF16 of its sign rather than to infinity, so that a scaled finite operand never brings an infinity into the array's accumulation. An E5M2 infinity stays an infinity of its sign. A NaN of either format becomes the quiet BF16 NaN 0x7FC0 with its sign kept, and an E5M2 NaN's fraction is not kept. A nonzero result below the smallest normal BF16 is flushed to zero of its sign, because the path has no rounding logic and the array row flushes BF16 subnormals on input anyway. A zero stays a zero of its sign under any k.

Examples, with k from imm (imm = k mod 32, for k from -16 to 15) or from a scale byte of vs3 (k mod 256):

=======  =======  ==========================  =====  ======  ==================================
format   element  value                       k      result  note
=======  =======  ==========================  =====  ======  ==================================
E4M3     0x7E     448                         0      0x43E0  exact
E4M3     0x7E     448                         119    0x7F60  1.75 x 2^127, exact
E4M3     0x7E     448                         120    0x7F7F  saturated
E4M3     0xFE     -448                        127    0xFF7F  saturated
E4M3     0x06     3 x 2^-8 (subnormal)        0      0x3C40  exact
E4M3     0x01     2^-9 (smallest subnormal)   -117   0x0080  2^-126, smallest normal BF16
E4M3     0x01     2^-9                        -118   0x0000  flushed
E4M3     0x80     -0                          100    0x8000  zero keeps its sign
E4M3     0xFF     NaN                         3      0xFFC0  quiet NaN, sign kept
E5M2     0x7B     57,344                      0      0x4760  exact
E5M2     0x7B     57,344                      113    0x7F7F  saturated
E5M2     0x03     3 x 2^-16 (subnormal)       -1     0x37C0  exact
E5M2     0x01     2^-16 (smallest subnormal)  -110   0x0080  smallest normal BF16
E5M2     0x01     2^-16                       -111   0x0000  flushed
E5M2     0x7C     infinity                    -128   0x7F80  infinity stays
E5M2     0xFC     -infinity                   5      0xFF80  infinity stays
E5M2     0x7D     NaN                         0      0x7FC0  quiet NaN, fraction not kept
=======  =======  ==========================  =====  ======  ==================================

CVT_BEATS
~~~~~~~~~

CVT_BEATS counts multiply-add and chain beats, four for each op, whose conversion fields ask for something that the revision does not carry out. In `svu` that is every beat with cvt_fmt 1, 2 or 3, all of which are sent as read. In `svu_fp8` it is every beat with cvt_fmt 3, which is sent as read, and every beat with cvt_fmt 1 or 2 and cvt_scale 3, which is widened with k = 0. A beat with cvt_fmt 0 is never counted, whatever cvt_scale is, and neither is a beat of any other op class.

Load port
---------

After a load op issues, its context takes four beats on the ld port, in beat order, which are written to vd. ld_ready[c] is high only when context c has an issued load that still awaits beats and the block has room for a beat. A beat offered for a context with no issued load is not accepted. A context can have up to four issued loads awaiting beats, and beats go to the oldest one. A further load op of that context waits in its queue until the oldest load has taken its four beats. ld_ready[c] may fall at any edge.

A beat for context c may be offered while ld_ready[c] is low, once a load op of context c has been accepted, and is taken at an edge at which ld_ready[c] is high. A beat that is not accepted may be taken back and offered again later, and a beat of another context offered meanwhile. While a beat for a load that has not issued is kept on the pins, no beat of another context is taken. An op that waits for load data, store credit or load room waits in its own context's queue and never in issue, so a held beat does not stop the load ops of other contexts from issuing.

A load's beats are written after every older op of its context has read its sources. An op that reads vd, or writes it again, waits in its context's queue until all four beats are written, and ops of other contexts go on meanwhile. Load beats take the bank write ports that pipe writes and multiply-add writes leave free.

A beat carries only its context and data, so the block cannot tell a beat of a load issued before a core reset from a beat of a load issued after it. The load unit outside the block therefore discards every load beat that it holds for the block whenever core_rst_n is asserted. Loads accepted up to F3 of a core reset are lost, and from R5 on the load unit offers beats only for loads accepted from R5 on (section `Resets`_).

Store port
----------

st_valid, st_ctx, st_tag, st_beat and st_data hold their values while st_valid is high and st_ready is low. The four beats of a store op leave in beat order, and every beat of a store leaves before the first beat of the next store of its context. st_ready may be low for any number of cycles. Back-pressure on st_ready stalls only store ops and the ops behind them in their own contexts, as long as no op or load beat of that context is kept on the dispatch or load port (sections `Dispatch`_ and `Load port`_). A store op enters issue only when the store buffer has room for its four beats, and until then it waits in its context's queue while the ops of other contexts go on.

L2 array load bus
-----------------

l2_out_valid and l2_out_bus at cycle t+2 equal l2_in_valid and l2_in_bus at cycle t whenever l2_in_valid was high at cycle t. When l2_in_valid is low, l2_out_valid is low two cycles later and l2_out_bus holds its last value. The stages have no reset: the bus passes through a reset of either domain unchanged, and a beat offered in any cycle, reset or not, leaves two cycles later.

Registers
---------

The registers sit behind an AXI4-Lite slave on cfg_clk. The address is a byte address. Only aligned 32-bit accesses are defined. A read of an unmapped address returns 0 with SLVERR, and a write to one is ignored with SLVERR. A write to a read-only register is ignored with OKAY. wstrb selects the bytes written in CTRL and SCRATCH. A write to a counter with any strobe clears it.

The AXI master sees the slave on cfg_clk. awready and wready are raised together, for one cycle, when both axi_awvalid and axi_wvalid are high and no write response is waiting. arready is raised for one cycle when axi_arvalid is high and no read response is waiting. A response is held until the master takes it. A ready is raised at the earliest at the cfg_clk edge after the one that takes the previous response.

=======  ============  ======  ==========  ============================================================
offset   name          access  reset       contents
=======  ============  ======  ==========  ============================================================
0x000    ID            RO      0x53560001  block identification
0x004    CTRL          RW      0x0000000F  bits 3:0: context enable; other bits read 0
0x008    SCRATCH       RW      0x00000000  no effect
0x00C    STATUS        RO      --          bit c: queue of context c empty; bit 4+c: context c idle, see below; other bits read 0 (core domain)
0x100    OPS_ACCEPTED  RW1C    0           ops accepted at dispatch, dropped ones included (core domain)
0x104    BEATS_ISSUED  RW1C    0           beats issued (core domain)
0x108    CONFLICTS     RW1C    0           cycles in which issue held a beat for a bank conflict (core domain)
0x10C    MAC_DROPPED   RW1C    0           result beats dropped or with an unexpected tag (core domain)
0x110    CVT_BEATS     RW1C    0           multiply-add and chain beats with a conversion not carried out, see `CVT_BEATS`_ (core domain)
0x114    OPS_DROPPED   RW1C    0           ops dropped at dispatch (core domain)
0x118    ST_STALLS     RW1C    0           cycles with st_valid high and st_ready low (core domain)
=======  ============  ======  ==========  ============================================================

disp_ready[c] follows a CTRL write at the core_clk edge after the cfg_clk edge that takes it. Disabling a context stops only its dispatch, and the ops it has accepted still run.

STATUS bit 4+c is 1 when no op of context c is in issue or the pipeline, no multiply-add or load write of it is pending, and no beat of its stores is in the store buffer or on the st\_ port. STATUS gives the state of the core cycle that ends one core cycle before the cfg_clk edge taking the read address.

RW1C here means that any write clears the counter to 0. The counters are 32 bits and wrap. An event seen at the pins is counted at the core_clk edge that ends its cycle: an accepted op (OPS_ACCEPTED, OPS_DROPPED) at its accept edge, a stall (ST_STALLS) at the edge that ends a cycle with st_valid high and st_ready low, a dropped result (MAC_DROPPED) at the edge that ends the cycle in which it is at the mac_res\_ pins, and a beat counted in CVT_BEATS at the edge that ends the cycle in which it is at the mac_op\_ or chain\_ pins, in both revisions. A write clears the counter at the core_clk edge that coincides with the cfg_clk edge taking the write, and an event counted at that edge is lost. The registers marked core domain are reset by the core reset, the others by the cfg reset.

Where requests meet
-------------------

======================================================  ==========================================================================
case                                                    outcome
======================================================  ==========================================================================
sources of one beat in one bank at two different rows   issue holds the beat one more cycle; the op takes 8 cycles to issue
sources of one beat in one bank at three rows           issue holds the beat two more cycles; the op takes 12 cycles
sources that name one register                          one read serves them
a read and a write of one row in one cycle              the read returns the value from before the write
a multiply-add result whose bank has a read and a       the result waits in the write-back buffer (four beats) and is written in a
pipe write in its arrival cycle                         later cycle; readers of that register wait for it
a load beat against pipe and multiply-add writes        pipe writes first, then multiply-add results, then load beats; ld_ready
                                                        falls while load beats wait
two ops of one context writing one register             the younger op's value remains
dispatch for a context whose queue is full              not accepted (disp_ready low)
load data for a context with no issued load             not accepted (ld_ready low)
a store op while st_ready is low                        the op enters issue only when the store buffer has room for its four beats;
                                                        until then it waits in its queue and ops of other contexts issue
an op that reads or writes a register with a            the op waits in its queue until every beat of that register is written;
multiply-add or load write pending                      ops of other contexts issue
a load op for a context with four loads awaiting beats  the op waits in its queue until the oldest load has taken its beats; ops
                                                        of other contexts issue
a multiply-add result around a core reset               results that arrive while the core reset is asserted are dropped and not
                                                        counted; results of ops issued before the reset that arrive after it ends
                                                        are dropped and counted in MAC_DROPPED
an AXI read and write of one register in one cfg cycle  the read returns the value from before the write
a counter read while it counts                          the read returns every event counted at or before the core_clk edge that
                                                        comes one core cycle before the cfg_clk edge taking the read address
a counter write while it counts                         the write wins: the counter is 0 after that edge
an AXI access to a core-domain register during a core   arready or awready stays low until the core reset has ended; the access
reset                                                   is taken at R5 at the earliest, and then as any other access
======================================================  ==========================================================================

Resets
------

Both resets are asserted asynchronously and leave synchronously. Each pin passes a two-stage synchronizer on core_clk. Edges are counted from the pin change: F\ *n* is the *n*-th core_clk rising edge after the pin falls and R\ *n* the *n*-th after it rises, F1 and R1 being the edges at which the synchronizer takes the new level. A pin that changes close to an edge can be taken one edge later, which moves every edge below by one. Each reset pin is held low for at least three core_clk periods with core_clk running. A pulse that begins before the one before has reached R11 (core reset: R5) acts as given, with its own edges.

Core reset
~~~~~~~~~~

The core logic is reset at F5 and every later edge up to R4. disp_ready and ld_ready fall at F3, so no op or load beat is taken from F4 on, and rise at R4, so R5, the first edge at which the core logic runs, can take a transfer (ld_ready once a load has issued). st_valid, mac_op_valid and chain_valid are low from F5 until the core logic runs again, and beats launched before F5 are valid.

A core reset empties the op queues, the scoreboard, the collector, the pipeline, the write-back buffer, the store buffer and the expected-tag pipeline, and clears the counters and STATUS. Every op that the block has accepted and not finished is lost, and so is every issued load with the beats it has taken. The load unit outside the block discards the load beats that it holds (section `Load port`_). The vector registers and predicates keep their values. A register or predicate that a lost op had not finished writing, the destination of a lost load included, holds an undefined value until it is written again. The configuration registers, the AXI4-Lite slave and the cfg_clk divider are not affected, and an access to a core-domain register waits as the table in `Where requests meet`_ says.

Cfg reset
~~~~~~~~~

A cfg reset returns CTRL and SCRATCH to their reset values and drops axi_awready, axi_wready, axi_bvalid, axi_arready and axi_rvalid. cfg_clk keeps running at half the core_clk rate through the reset, and the reset acts on its edges in three steps, one cfg_clk edge apart. C1 is the first cfg_clk edge from F4 on, and C2 and C3 are the two cfg_clk edges after it.

================================================  ==============================================================
signal or register                                edges
================================================  ==============================================================
cfg_clken                                         alternates as before up to the cycle ending at R3, is low in
                                                  the cycle ending at R4, then high in the cycles ending at R5,
                                                  R7, R9 and every second edge after
axi_awready, axi_wready, axi_arready              cleared at C1, low in every cycle after C1 up to the one
                                                  ending at R9, raised at R9 at the earliest
axi_bvalid, axi_rvalid (and bresp, rresp)         cleared at C2, low in every cycle after C2 up to the one
                                                  ending at R11
CTRL and SCRATCH                                  reset at every cfg_clk edge from C3 to R9
first cfg_clk edge at which the cfg logic runs    R11
================================================  ==============================================================

C1 is F4 or F5, whichever is a cfg_clk edge. C2 and C3 come two core_clk cycles apart, or three across the gap at R4, and C3 is never later than R9. When cfg_clken is low in the cycle ending at R3 as well as in the one ending at R4, cfg_clk has no edge at R4 and two of its edges are three core_clk cycles apart (R2 and R5). Nowhere else is an edge skipped, and two cfg_clk edges are never closer than two core_clk cycles.

A request that the slave takes at C1, because its ready was raised at the cfg_clk edge before, is carried out in full: a write changes its register, and a read returns the value from before the reset. Its response is shown in the cycles after C1 and is taken at C2 if axi_bready or axi_rready is high there. A response that is still waiting at C2, from that request or an earlier one, is lost. No request is taken after C1 until R11. A read or write that is offered at R9, because the master raised its valid at R7 or earlier or held it through the reset, is taken at R11, and CTRL and SCRATCH read their reset values from then on.

The core logic is not affected, but the context enables take CTRL's reset value at C3, so all four contexts are enabled from then on.

Both pins must be low at power-up. Up to R3 of the first cfg reset the phase of cfg_clk is not defined, and an edge may be skipped there, though two edges are never closer than two core_clk cycles. A four-state simulation from an unknown start shows cfg_clken unknown up to the cycle ending at R3. Each step of the reset then acts at least once at a known cfg_clk edge: cfg_clken is known from the cycle ending at R4, the AXI4-Lite ready outputs from the cycle after R5, the valid outputs from the cycle after R7, and CTRL and SCRATCH from the cycle after R9.
