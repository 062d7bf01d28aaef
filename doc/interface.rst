======================================
Dandenong-L2MC interface specification
======================================

1 Function
==========

Dandenong-L2MC resolves IPv4 multicast packets to 64-port egress masks. Four
lanes each accept one request per cycle of ``clk`` on the west edge and return
one result per request, in order, on the east edge. Software programs the
tables through an AXI4-Lite register port on the south edge. The tables are
copied into every lane, and an update partition keeps the shadow copy that
drives every table write.

All bit fields are numbered from 0 at the least significant bit. Port numbers,
VLANs and mask indices are unsigned binary.

2 Ports
=======

2.1 Lookup ports
----------------

The table below lists the ports of lane ``L`` (0 to 3). The request and result
links follow the usual valid/ready rule: a word is transferred at a rising
edge of ``clk`` where valid and ready are both high, and a valid word is held
until it is transferred.

=================  =====  =====  ==================================================
Port               Dir    Width  Description
=================  =====  =====  ==================================================
``reqL_valid``     in     1      request valid
``reqL_data``      in     66     request word (section 2.3)
``reqL_ready``     out    1      request ready
``resL_valid``     out    1      result valid
``resL_data``      out    84     result word (section 2.4)
``resL_ready``     in     1      result ready
=================  =====  =====  ==================================================

2.2 Register, clock, reset and scan ports
-----------------------------------------

The register port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit
data. It has no protection signals. The other ports are listed below.

=====================  =====  =====  =============================================
Port                   Dir    Width  Description
=====================  =====  =====  =============================================
``clk``                in     1      core clock, 1.2 GHz
``axi_clk``            in     1      register clock, ``clk`` divided by 2
``rst_n``              in     1      core reset, low active, asynchronous assertion
``axi_rst_n``          in     1      register port reset, low active
``s_axi_awvalid``      in     1      write address valid
``s_axi_awready``      out    1      write address ready
``s_axi_awaddr``       in     12     write address
``s_axi_wvalid``       in     1      write data valid
``s_axi_wready``       out    1      write data ready
``s_axi_wdata``        in     32     write data
``s_axi_wstrb``        in     4      write byte strobes
``s_axi_bvalid``       out    1      write response valid
``s_axi_bready``       in     1      write response ready
``s_axi_bresp``        out    2      write response
``s_axi_arvalid``      in     1      read address valid
``s_axi_arready``      out    1      read address ready
``s_axi_araddr``       in     12     read address
``s_axi_rvalid``       out    1      read data valid
``s_axi_rready``       in     1      read data ready
``s_axi_rdata``        out    32     read data
``s_axi_rresp``        out    2      read response
``scan_en``            in     1      scan shift enable
``scan_in``            in     12     scan chain inputs
``scan_out``           out    12     scan chain outputs
=====================  =====  =====  =============================================

``axi_clk`` rises with every second rising edge of ``clk``. With ``scan_en``
low, ``scan_in`` is ignored and ``scan_out`` carries no function.

2.3 Request word
----------------

The request word carries the fields below.

=========  ===========================================================
Bits       Field
=========  ===========================================================
31:0       IPv4 destination address
43:32      VLAN
49:44      source port
65:50      tag, returned unchanged in the result
=========  ===========================================================

The group is destination bits 27:0 and the MAC address of the group is
destination bits 22:0, the low 23 bits of the 01:00:5e MAC range. Destination
bits 31:28 are not examined.

2.4 Result word
---------------

The result word carries the fields below.

=========  ===========================================================
Bits       Field
=========  ===========================================================
63:0       egress port mask, port ``p`` at bit ``p``
65:64      hit class: 0 IP hit, 1 MAC hit, 2 miss
66         aliased MAC: a MAC hit whose alias count is 2 or more
67         ECC error: an uncorrectable error in an entry read for this lookup
83:68      tag of the request
=========  ===========================================================

3 Tables
========

3.1 Keys and hashes
-------------------

The IP key is ``{VLAN, group}`` (40 bits, group in bits 27:0). The MAC key is
``{VLAN, MAC}`` (35 bits, MAC in bits 22:0). Each IP way ``w`` (0 to 3) and
each MAC way ``m`` (0 to 1) has its own 8-bit bucket hash. Bit ``b`` of the
hash is the parity of the key ANDed with a constant row. The rows are drawn
with SplitMix64 from the seed ``0x4C324D430000 + 0x100*w + b`` for IP way
``w`` and ``0x4C324D431000 + 0x100*m + b`` for MAC way ``m``, and truncated to
the key's width. Every matrix has full rank. The rows are listed in the
package ``l2mc_tables_pkg``, which the generator ``scripts/gen_tables_pkg.py``
writes.

3.2 SEC-DED code
----------------

IP and MAC entries are stored as 64-bit words of an extended Hamming code.
Word bits 56:0 hold the 57 data bits, bits 62:57 the Hamming check bits
``c0`` to ``c5``, and bit 63 the parity of bits 62:0. In the Hamming numbering,
check bit ``cj`` stands at position ``2**j`` and data bit ``i`` at the ``i``-th
position from 3 to 63 that is not a power of two. Check bit ``cj`` makes the
parity of all positions with bit ``j`` set even.

On a read, a word whose syndrome and overall parity are both zero is used as
stored. A word with odd overall parity has a single error, which is corrected
(a data bit is flipped back where the syndrome names one). A word with even
overall parity and a nonzero syndrome has an uncorrectable error: the entry
is treated as absent and the result's ECC error bit is set. The all-zero word
is a valid code word with the valid bit clear.

3.3 Entry layouts
-----------------

The data bits of the two entries are laid out as below. Reserved bits, 56:51
of an IP entry and 56:52 of a MAC entry, are written as 0.

=========  ==============  =========  ==============
IP bits    IP field        MAC bits   MAC field
=========  ==============  =========  ==============
27:0       group           22:0       MAC
39:28      VLAN            34:23      VLAN
49:40      mask index      44:35      mask index
50         valid           50:45      alias count
                           51         valid
=========  ==============  =========  ==============

3.4 Tables of each lane
-----------------------

Each lane holds the tables below. The update partition holds a shadow of the
IP table, with the same layout, and the alias count table.

==================  ===========================  ================================
Table               Macros                       Row
==================  ===========================  ================================
IP, way ``w``       fakeram_256x128 ``w``        bucket ``h_w(key)``, slot 0 in
                                                 bits 63:0, slot 1 in bits 127:64
MAC, way ``m``      fakeram_256x64 ``m``         row ``g_m(key)``, one entry
VLAN                fakeram_256x64, VLAN[11]     row VLAN[10:3], VLAN[2:0] selects
                                                 the byte (bits 8k+7:8k)
Group mask          fakeram_256x64, index[9:8]   row index[7:0], port ``p`` at bit
                                                 ``p``
Router profiles     flops, ``NUM_PROFILES``      64-bit port mask
Alias count         fakeram7_256x32 (update)     row ``g_m``, way 0 in bits 15:0,
                                                 way 1 in bits 31:16
==================  ===========================  ================================

A VLAN byte holds the flood mode in bits 2:0 and the profile index in bits
7:3. An alias record holds the alias count in bits 5:0 and the MAC entry's
mask index in bits 15:6. ``NUM_PROFILES`` is 24. A profile index of
``NUM_PROFILES`` or more selects an empty router-port mask.

4 Lookup
========

4.1 Result
----------

A lookup reads the eight IP slots of the key's four buckets, the key's MAC
entry in both MAC ways, and the VLAN byte. An IP slot hits when it is valid,
free of an uncorrectable error, and its VLAN and group equal the request's. A
MAC entry hits likewise on VLAN and MAC. The result is then chosen as below.
``router`` is the router-port mask of the VLAN's profile.

=======================  ======  ==================================  =======
Case                     Class   Mask                                Aliased
=======================  ======  ==================================  =======
IP hit                   0       group mask of the hit | ``router``  0
IP miss, MAC hit         1       group mask of the MAC entry |       count
                                 ``router``                          >= 2
Both miss, flood 0       2       0                                   0
Both miss, flood 1       2       ``router``                          0
Both miss, flood 2       2       all ones                            0
Both miss, flood 3 to 7  2       0                                   0
=======================  ======  ==================================  =======

The source port's bit is then cleared from the mask. Where several IP slots
hit, they carry the same mask index (section 5.3), and the lowest way and
slot is used. Where both MAC ways hit, way 0 is used.

4.2 Throughput and latency
--------------------------

Each lane accepts a request in every cycle, except for one cycle in each write
slot (section 5.4) and while results are held up by ``resL_ready``. Write
slots are at least 125 cycles apart, so a lane accepts at least 124 requests
in 125 cycles.

Latency is counted from the rising edge that transfers the request at the
pins to the first edge at which the result can be transferred, with
``resL_ready`` high. It is 11 cycles, with or without write slots, where the
result before it has left by edge ``t+10``: a request that is transferred at
edge ``t`` then gives its result on ``resL_valid`` from just after edge
``t+10``. After ``resL_ready`` has been low, results waiting in the queue
leave one a cycle, and a result behind them takes at most 12 cycles once the
backlog is one deep.

4.3 Back-pressure
-----------------

Results of a lane leave in the order of their requests. While ``resL_ready``
is low, results wait in the lane's queue (16 entries) and the top's buffer
(4 entries), and up to two more requests wait in the request port, so a lane
holds at most 22 outstanding requests. Once these fill, ``reqL_ready`` falls.
No request or result is lost or repeated, whatever the pattern of
``resL_ready``.

5 Table update
==============

5.1 Commands
------------

Software writes the arguments to ``CMD_DATA0`` and ``CMD_DATA1``, then writes
``CMD``, which issues the command. One command runs at a time. A command ends
within 796 cycles of ``clk`` of its ``CMD`` write, counted from the edge of
``clk`` that transfers the ``CMD`` write to the edge that stores its result in
``CMD_STATUS``. It ends with a result code in ``CMD_STATUS``. The commands and
their fields are below.

======  ==============  =================================================================
Opcode  Command         Fields
======  ==============  =================================================================
1       IP insert       DATA0[27:0] group, DATA1[11:0] VLAN, DATA1[25:16] mask index,
                        CMD[4] MAC way, CMD[5] MAC update
2       IP delete       DATA0[27:0] group, DATA1[11:0] VLAN, CMD[4] MAC way,
                        CMD[5] MAC update
3       MAC write       DATA0[22:0] MAC, DATA0[31] valid, DATA1[11:0] VLAN,
                        DATA1[25:16] mask index, DATA1[31:26] alias count, CMD[4] way
4       VLAN row write  CMD[24:16] VLAN[11:3], DATA0 VLANs 0 to 3 of the row (byte
                        ``k`` at bits 8k+7:8k), DATA1 VLANs 4 to 7
5       Mask write      CMD[25:16] mask index, DATA1:DATA0 port mask
6       Profile write   CMD[20:16] profile index, DATA1:DATA0 port mask
======  ==============  =================================================================

The result codes are below.

====  ========  ================================================================
Code  Name      Meaning
====  ========  ================================================================
0     none      no command has ended since the register port's reset
1     added     IP insert stored a new entry
2     updated   IP insert found the key and rewrote its mask index in place
3     deleted   IP delete removed the entry
4     written   MAC, VLAN, mask or profile write done
8     full      IP insert refused: no free slot within two relocation levels
9     absent    IP delete refused: the key is not in the table
10    aborted   the command was cut short by a core reset
11    invalid   unknown opcode, or a profile index of ``NUM_PROFILES`` or more
====  ========  ================================================================

5.2 IP insert
-------------

The insert compares its key with the eight slots of its four buckets in the
shadow table. If the key is present, its mask index is rewritten in that slot
(result ``updated``), and no alias count changes. Otherwise the first free
slot is taken, in the order way 0 slot 0, way 0 slot 1, way 1 slot 0 and so
on (result ``added``). A slot is free when its valid bit is clear.

If no slot is free, a breadth-first search looks for a relocation path, in
this order:

1. Level 1: for each resident entry ``E`` of the key's buckets, in slot order,
   and each other way ``v`` of ``E`` in increasing order, the first free slot
   of bucket ``h_v(E)`` in way ``v``. The path moves ``E`` there.
2. Level 2: for each level-1 candidate in the same order, each entry ``F`` of
   the candidate bucket (slot 0, then slot 1), and each way ``u`` other than
   the candidate's way in increasing order, the first free slot of bucket
   ``h_u(F)`` in way ``u``. The path moves ``F`` there and ``E`` into ``F``'s
   slot.

The first path found is used. If there is none, the insert is refused with
result ``full`` and no table changes. A path is written from its free end
backwards, one row write for each move and one for the new key, so that every
moved entry is present in its new bucket before its old slot is overwritten.

5.3 IP delete and alias counts
------------------------------

The delete finds its key in the shadow table and clears that slot (result
``deleted``). A key that is absent is refused with result ``absent``, and
nothing changes.

MAC entries are placed by software, which names the way. A MAC write sets the
entry (key, mask index, alias count, valid) and the alias record (count and
mask index) of its location, also where the valid bit is clear. An insert that adds an entry, or a delete that
removes one, changes the alias count of the MAC location ``(CMD[4], g_m(MAC
key))`` by one if CMD[5] is set, and then writes the MAC entry at that
location again: valid, the key taken from the IP key, the count and mask
index from the alias record, and new check bits. The count stays within 0 and
63. With CMD[5] clear, no count or MAC entry changes. Software must set
CMD[5] only where that location holds the group's MAC entry, because the
alias record holds no key. An ``updated`` insert or a refused command changes
no count.

5.4 Write slots
---------------

Every write to a lane's table, each relocation move and each profile write is
one write slot. The update partition writes the shadow row and broadcasts the
write to the four lanes at once. Writes to the alias count table are internal
to the update partition and take no slot. Write slots are at least 125 cycles
apart.

A write slot takes one cycle from the request path. If the broadcast leaves
the update partition in cycle ``k`` (between edges ``k`` and ``k+1``),
``reqL_ready`` is low at the pins of every lane in cycle ``k+1``, and no
lane takes a request from the top's request port at edge ``k+3``, even where
that port holds requests. Each lane applies the write in the empty pipeline
slot: the IP, MAC and VLAN macros at edge ``k+5`` and the mask macros and the
profile flops at edge ``k+9``.

5.5 Order where requests meet
-----------------------------

The outcomes where two requests meet on one resource are below.

=================================  ===================================================
Case                               Outcome
=================================  ===================================================
lookup against a write slot        the lookup returns the old or the new entry, and
                                   the order is free; every lane applies a write at
                                   the same edge, and a lane's later lookups never
                                   return an older entry than its earlier ones; a
                                   lookup may see a new IP entry with the old group
                                   mask of its index, and, during an insert or delete
                                   with CMD[5] set, either of the IP and MAC tables
                                   updated without the other
lookup against a relocation move   the lookup finds the key in one or two places and
                                   never misses it; both copies carry one mask index
two commands                       the second ``CMD`` write is refused with SLVERR
                                   while the first runs, and is not issued
register read and write in the     the read returns the value before the write
same cycle
register access against a core     refused: AWREADY, WREADY and ARREADY stay low while
reset                              the core is in reset or its tables are cleared
lookup against a core reset        requests and results in flight are dropped
=================================  ===================================================

6 Registers
===========

The registers are below. Addresses are byte offsets, with bits 1:0 ignored.
Writes follow WSTRB byte by byte. A read or write of an address not listed
returns SLVERR, with read data 0. Writes to read-only registers are ignored
with OKAY.

==================  ==========  ====  ===========================================================
Offset              Name        Type  Fields
==================  ==========  ====  ===========================================================
0x000               ID          RO    0x4C324D43
0x004               STATUS      RO    [0] core ready (core reset ended and tables cleared),
                                      [1] command busy
0x008               CONFIG      RO    [4:0] ``NUM_PROFILES``
0x00C               ECC_INJECT  RW    [5:0] first bit, [6] first enable, [13:8] second bit,
                                      [14] second enable
0x010               CMD_DATA0   RW    command argument
0x014               CMD_DATA1   RW    command argument
0x018               CMD         RW    [3:0] opcode, [4] MAC way, [5] MAC update,
                                      [25:16] index; a write with WSTRB[0] set issues it
0x01C               CMD_STATUS  RO    [0] busy, [7:4] result code of the last command
0x100 + 0x20L + 4n  COUNT       RO    counter ``n`` of lane ``L``
==================  ==========  ====  ===========================================================

Only the listed fields are stored, and every other bit reads 0. A ``CMD``
write while a command is busy is refused with SLVERR whatever its WSTRB, and
``CMD`` keeps its old value. A ``CMD`` write with WSTRB[0] clear updates its
bytes without issuing a command. A command takes its copy of ``CMD_DATA0``,
``CMD_DATA1`` and ``ECC_INJECT`` when it is issued, so later writes to them do
not change it.

The counters of each lane are 32 bits wide, wrap, and are cleared by a core
reset: 0 results, 1 IP hits, 2 MAC hits, 3 results with a corrected error,
4 results with an uncorrectable error. A lookup counts as corrected or as
uncorrectable when any of the ten entries that it reads has such an error,
whether or not that entry is valid. An error in a check bit counts as
corrected.

6.1 Register port timing
------------------------

The port takes one write and one read at a time. AWREADY and WREADY rise
together, one cycle of ``axi_clk`` after both AWVALID and WVALID are high, so
the address and data are transferred at the second ``axi_clk`` edge at which
both valids are seen. BVALID rises after the next edge, so the response can be
transferred at the second edge after the address. ARREADY and RVALID follow
the same timing for reads. A read and a write
are in the same cycle when their address transfers fall on the same edge.
A read returns the value that the register holds just after the edge that
transfers its address, so it sees every write transferred at an earlier edge.

``ECC_INJECT`` is a test feature. While an enable is set, the named bit is
inverted in the lanes' copy of the entry that an IP insert writes for its own
key (added or updated) or that a MAC write writes, also one with the valid bit
clear. The shadow, relocation moves, deletes and alias updates are never
changed. Where both enables name one bit, the two inversions cancel. Its
reset value is 0.

7 Resets
========

Each reset is asserted asynchronously at its pin and takes effect through a
two-stage synchronizer in its own clock domain. A reset must be held for at
least four cycles of its clock. ``rst_n`` takes effect at the fifth rising
edge of ``clk`` after it falls: every request transferred after the fall is
dropped with those in flight, ``reqL_ready`` and ``resL_valid`` are low after
that edge, and the register port takes no transfer after the sixth edge.
``axi_rst_n`` takes effect at the fourth rising edge of ``axi_clk`` after it
falls: BVALID and RVALID are low after it, a response not taken by then is
dropped, and a write transferred before ``axi_rst_n`` falls takes effect. The
effect of each reset alone is below.

==============  ======================================================================
Reset           Effect
==============  ======================================================================
``rst_n``       Resets the lanes, the update partition, the request and result ports
                and the counters. Requests and results in flight are dropped. When it
                ends, every row of every SRAM is written with the all-zero word, in
                256 cycles, so every table and profile is empty. ``reqL_ready`` stays
                low and the register port refuses transfers (no AWREADY, WREADY or
                ARREADY) until the clear ends. A command that is running ends with
                result ``aborted``. A write or read response already due is still
                given.
``axi_rst_n``   Resets the register port's own state: registers read 0 (ID, CONFIG,
                STATUS and the counters aside), pending responses are dropped, and no
                transfer is accepted while it is in effect. The lanes keep resolving. A
                command that is running completes in the update partition, and its
                result is discarded. ``CMD_STATUS.busy`` reads 1 and ``CMD`` writes are
                refused with SLVERR until it has completed.
==============  ======================================================================

The register port's ready signals follow the core's state one cycle of
``axi_clk`` late, so a transfer accepted just as a core reset begins completes
normally. A ``CMD`` write accepted then, or a command whose completion had not
yet reached ``CMD_STATUS``, ends with result ``aborted``. ``CMD_DATA0``,
``CMD_DATA1``, ``CMD`` and ``ECC_INJECT`` are cleared by ``axi_rst_n`` only.

After ``rst_n`` rises at the pin, the first request can be transferred at the
265th rising edge of ``clk``, counting the first edge that samples ``rst_n``
high as the first; the synchronizer, the distribution registers and the
256-cycle clear come first. The register port's ready signals follow within
four cycles of ``clk``. After ``axi_rst_n`` rises, the first transfer is
taken at the fifth edge of ``axi_clk``. Bits of ``CMD_DATA0``, ``CMD_DATA1``
and ``CMD`` outside the command's fields are ignored. A lookup is counted at
the edge of ``clk`` after which its result can first be valid at the pins, or
earlier where results are held up, and a counter read returns the counts as
they stand after the edge of ``clk`` that follows its address transfer.

No port accepts a transfer while the logic behind it is in reset: ``reqL_ready``
is low while the core is in reset and during the clear, and the register port's
ready signals are low after the fourth edge of ``axi_clk`` after ``axi_rst_n``
falls until that reset's effect ends, and after the sixth edge of ``clk`` after
``rst_n`` falls until the clear ends. In the first cycle after a reset's
effect ends, every port takes transfers as in normal operation.

8 Scan
======

Scan shift runs with ``scan_en`` high and both clocks at 100 MHz. There are 12
chains, each within one clock: chains 0 to 7 are the lanes' (two each, lane
``L`` on chains ``2L`` and ``2L+1``), chains 8 and 9 the update partition's,
chain 10 the top's ``clk`` registers and chain 11 its ``axi_clk`` registers.
Chains are stitched by location after placement, so their order is given
with each netlist. Scan flops have an inverting output, so a chain may invert
its data.

9 B0 stepping
=============

Revision B0 differs from A0 in the two behaviours below and nowhere else.
The ports, the update partition, the tables, the commands and every other
register field are those of A0. Both revisions are built from the same A0
layouts, so B0 keeps A0's latency, throughput and reset timing.

9.1 Lookup result
-----------------

In B0 an IP miss whose MAC entry hits with an alias count of 2 or more takes
``router`` alone as its mask. The class stays 1 and the aliased bit stays set,
so the result word tells the case apart. The source port's bit is then
cleared as in A0. The outcomes of a lookup in both revisions are below,
where ``group`` is the group mask of the entry that hits.

============================  =====  ==================  ==================  =======
Case                          Class  Mask in A0          Mask in B0          Aliased
============================  =====  ==================  ==================  =======
IP hit, any MAC alias count   0      ``group | router``  ``group | router``  0
IP miss, MAC count 0          1      ``group | router``  ``group | router``  0
IP miss, MAC count 1          1      ``group | router``  ``group | router``  0
IP miss, MAC count 2          1      ``group | router``  ``router``          1
IP miss, MAC count 32         1      ``group | router``  ``router``          1
Both miss                     2      as section 4.1      as section 4.1      0
============================  =====  ==================  ==================  =======

The alias count is the one that the MAC entry read for the lookup holds. A
lookup that meets a table write follows section 5.5 in both revisions, with
the mask chosen from the entry that the lookup reads.

9.2 Insert failure flag
-----------------------

B0 adds one field to ``CMD_STATUS``, given below. Bits 31:9 and 3:1 still
read 0.

========  ===========  ======  =====  ============================================
Register  Bit          Type    Reset  Meaning
========  ===========  ======  =====  ============================================
0x01C     [8] ``ins``  W1C     0      an IP insert has ended with result ``full``
========  ===========  ======  =====  ============================================

The flag is set at the ``axi_clk`` edge at which an IP insert's result
``full`` is stored in ``CMD_STATUS[7:4]``. It stays set through later
commands, whatever their results, until software clears it. A write to
0x01C whose WSTRB[1] is set and whose WDATA[8] is 1 clears the flag. A write
of 0 to bit 8, or a write with WSTRB[1] clear, leaves it unchanged, and
every other bit of a write to 0x01C is ignored. Every write to 0x01C is
answered with OKAY.

A write takes effect at the ``axi_clk`` edge at which BVALID rises, one edge
after its transfer. If an insert's result ``full`` is stored at that same
edge, the flag stays set, so that the new failure is not lost. A read
transferred at the same edge as the clearing write returns the value from
before the write, as in section 6.1.

The flag belongs to the register port. The effect of each reset on it is
below.

==============  ==============================================================
Reset           Effect on ``CMD_STATUS[8]``
==============  ==============================================================
``axi_rst_n``   Cleared. The first read after the reset ends returns 0. An
                insert that was running when the reset was asserted completes
                in the update partition, and its result, ``full`` included, is
                discarded and does not set the flag.
``rst_n``       Unchanged. The first read after the core's clear ends returns
                the value from before the reset. An insert cut short by the
                core reset ends with result ``aborted``, which does not set
                the flag.
==============  ==============================================================
