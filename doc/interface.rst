Ermenek-GW interface
====================

Ermenek-GW ends SRv6 End.DT4 and End.DT6 tunnels for the four pipes of the
switch and gives the editor a VXLAN rewrite for each packet. This document
states what you see at the ports and in the registers, at the top level
(``ermenek_gw``) and at the slice (``gw_slice``). The testbench and the
reference model are written from it. Sizes below assume ``ROUTE_GROUPS``
(G) = 8. Where G appears in a width, the value for other G follows the same
rule.

Bytes are numbered from 0 in network order. In every bus that carries bytes,
byte 0 is in the most significant bits: in a 512-bit beat, byte k is in bits
``[511-8k -: 8]``, and in the 704-bit rewrite byte k is in ``[703-8k -: 8]``.
Multi-byte fields are big-endian. Table entries are little-endian bit
vectors: bit 0 of an entry is bit 0 of its first 64-bit beat.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.7407 ns
     - slices, port registers, pass-through, table broadcast, MBIST
   * - ``hclk``
     - 2.0 ns
     - AHB-Lite target, staging and command registers, MBIST result copy
   * - ``scan_clk``
     - 10.0 ns
     - every flop, while ``test_mode`` is high

``core_clk`` and ``hclk`` are asynchronous to each other and to
``scan_clk``. While ``test_mode`` is high, both functional domains run on
``scan_clk``. ``test_mode`` and ``scan_en`` are static in functional use and
must be 0. Because the clock muxes are not glitch-free, ``test_mode`` may
change only while the clocks are stopped or both resets are asserted.

Top-level ports
---------------

N runs from 0 to 3 and names the pipe. Every functional input is sampled,
and every output is driven, by a register at the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hdrN_valid``
     - in
     - 1
     - core
     - a header beat is offered
   * - ``hdrN_last``
     - in
     - 1
     - core
     - the beat is the last of its window
   * - ``hdrN_data``
     - in
     - 512
     - core
     - beat data, bytes 64b to 64b+63 of the window for beat b
   * - ``hdrN_ready``
     - out
     - 1
     - core
     - the beat is taken when ``hdrN_valid`` and ``hdrN_ready`` are high
   * - ``rwN_valid``
     - out
     - 1
     - core
     - a result is offered
   * - ``rwN_data``
     - out
     - 704
     - core
     - the 88-byte rewrite, zero when punted
   * - ``rwN_punt``
     - out
     - 1
     - core
     - the packet goes to the CPU and has no rewrite
   * - ``rwN_reason``
     - out
     - 4
     - core
     - punt reason, 0 when forwarded
   * - ``rwN_strip``
     - out
     - 8
     - core
     - bytes of the original header that the rewrite replaces, 0 when punted
   * - ``rwN_ready``
     - in
     - 1
     - core
     - the result is taken when ``rwN_valid`` and ``rwN_ready`` are high
   * - ``pass_in``
     - in
     - 600
     - core
     - ingress-to-traffic-manager bus, no handshake
   * - ``pass_out``
     - out
     - 600
     - core
     - ``pass_in`` three cycles later
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, asserted and released in step with ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - target select
   * - ``ahb_haddr``
     - in
     - 6
     - hclk
     - byte address; only the bits that the target decodes
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - 2 (word) only
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - the previous transfer has ended on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - the target ends its data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1 for ERROR
   * - ``mbist_mode``
     - in
     - 1
     - async
     - MBIST enable; closes header intake
   * - ``test_mode``
     - in
     - 1
     - static
     - both functional clocks take ``scan_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_in``
     - in
     - 60
     - scan
     - chain inputs, chains ``12N`` to ``12N+11`` in slice N, 48 to 59 in the spine
   * - ``scan_out``
     - out
     - 60
     - scan
     - chain outputs

Slice ports
-----------

The slice has one clock port, ``core_clk``, and a synchronous reset,
``rst_n``, that the spine drives from registers. All its ports are timed
to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``hdr_valid``, ``hdr_last``, ``hdr_data``, ``hdr_ready``
     - in, in, in, out
     - 1, 1, 512, 1
     - header beats, as at the top
   * - ``rw_valid``, ``rw_data``, ``rw_punt``, ``rw_reason``, ``rw_strip``, ``rw_ready``
     - out, out, out, out, out, in
     - 1, 704, 1, 4, 8, 1
     - results, as at the top
   * - ``tbl_valid``
     - in
     - 1
     - a table-write beat is on the bus for this slice
   * - ``tbl_beat``
     - in
     - 2
     - beat number, 0 to 3
   * - ``tbl_target``
     - in
     - 4
     - table written (see Table targets)
   * - ``tbl_index``
     - in
     - 8
     - entry written
   * - ``tbl_data``
     - in
     - 64
     - entry bits ``[64*beat+63 : 64*beat]``
   * - ``tbl_ready``
     - out
     - 1
     - the slice can take an entry (no clear, no MBIST)
   * - ``mbist_mode``
     - in
     - 1
     - ``mbist_mode`` after the spine's synchronizer; closes header intake
   * - ``bist_sel``
     - in
     - 1
     - the collars give the SRAMs to the MBIST controller
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_valid``
     - in
     - 1
     - an MBIST operation this cycle
   * - ``bist_write``
     - in
     - 1
     - 1 write, 0 read and compare
   * - ``bist_addr``
     - in
     - 8
     - SRAM address
   * - ``bist_value``
     - in
     - 1
     - data value before the background
   * - ``bist_checker``
     - in
     - 1
     - 1 for the checkerboard background
   * - ``bist_idle``
     - out
     - 1
     - no packet is in the lookup pipeline
   * - ``bist_fail``
     - out
     - G+4
     - sticky fail bit of each SRAM (see MBIST)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan

Headers
-------

Each pipe receives a 192-byte header window as three 512-bit beats on
``hdrN_valid``/``hdrN_ready``. The window starts at the first byte of the
outer Ethernet header. The window ends with the beat that has ``hdrN_last``
high. A window of exactly three beats is parsed. Any other window is punted
with reason FRAMING: a window closes early at ``hdrN_last`` on the first or
second beat, and a window that reaches a third beat without ``hdrN_last``
discards further beats up to and including the one with ``hdrN_last``. The
result of a long window is timed from that last beat.

The parser first takes the outer headers:

#. Ethernet. The EtherType is at byte 12. If it is 0x8100, one 802.1Q tag
   follows and the EtherType is at byte 16, so the outer IPv6 header starts
   at byte ``o`` = 18; otherwise at ``o`` = 14. The EtherType must be 0x86DD.
#. Outer IPv6 at ``o``. The version (high nibble of byte ``o``) must be 6.
   The next header is byte ``o+6``.
#. If the next header is 43, an SRH starts at ``s`` = ``o+40``. Its routing
   type (byte ``s+2``) must be 4. Segments-left ``SL`` is byte ``s+3`` and
   last-entry ``LE`` is byte ``s+4``. ``LE`` must be at most 4 (one to five
   SIDs), ``SL`` at most ``LE``, and the length field ``HL`` (byte ``s+1``)
   at least ``2*(LE+1)``. The active SID is segment ``SL``, at
   ``s+8+16*SL``. The inner header starts at ``i`` = ``s+8+8*HL``, so TLVs
   are skipped. The inner type is the SRH's next header (byte ``s``).
#. If the next header is 4 or 41, there is no SRH: the active SID is the
   outer destination (``o+24``), ``SL`` is 0, the inner header starts at
   ``i`` = ``o+40`` and the inner type is that next header.

The inner type must be 4 (IPv4) or 41 (IPv6), and the version nibble at
``i`` must agree with it. An inner IPv4 header must have IHL 5. The needed
inner fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - IPv4 inner
     - IPv6 inner
   * - source
     - ``i+12``, 4 bytes
     - ``i+8``, 16 bytes
   * - destination
     - ``i+16``, 4 bytes
     - ``i+24``, 16 bytes
   * - protocol
     - ``i+9``
     - ``i+6``
   * - L4 source and destination ports
     - ``i+20``, 4 bytes, only for protocol 6 or 17
     - ``i+40``, 4 bytes, only for next header 6 or 17

For any other protocol the ports are taken as 0. If the last needed byte lies
past byte 191, the packet is punted with reason WINDOW. An inner header that
starts past byte 191 is punted WINDOW when the inner type is 4 or 41, since
its version cannot be read.

The inner destination is held as a 128-bit value ``D``: the IPv6 address, or
the IPv4 address in ``D[127:96]`` with the rest zero.

Punt reasons
~~~~~~~~~~~~

A packet is punted with the first reason in this order that applies. Parse
reasons are checked on the window alone, lookup reasons in pipeline order.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - none
     - forwarded
   * - 1
     - FRAMING
     - the window did not close on its third beat
   * - 2
     - NOT_IPV6
     - outer EtherType (after at most one tag) is not 0x86DD
   * - 3
     - BAD_IPV6
     - outer version is not 6
   * - 4
     - NOT_SRV6
     - outer next header is not 43, 4 or 41
   * - 5
     - BAD_SRH
     - routing type not 4, ``LE`` above 4, ``SL`` above ``LE``, or ``HL`` below ``2*(LE+1)``
   * - 6
     - BAD_INNER
     - inner type not 4 or 41, or its version nibble disagrees
   * - 7
     - IPV4_OPTIONS
     - inner IPv4 IHL is not 5
   * - 8
     - WINDOW
     - a needed field lies past byte 191
   * - 9
     - NO_LOCATOR
     - no valid locator matches the active SID
   * - 10
     - NO_SID
     - neither SID way holds the locator and function
   * - 11
     - SL_NONZERO
     - the SID is End.DT4 or End.DT6 and ``SL`` is above 0
   * - 12
     - FAMILY
     - inner IPv6 for End.DT4, or inner IPv4 for End.DT6
   * - 13
     - NO_ROUTE
     - no route group hits
   * - 14
     - NO_ADJ
     - the adjacency entry is not valid

A punted result has ``rwN_punt`` high, its reason in ``rwN_reason``, and
``rwN_data`` and ``rwN_strip`` zero.

Lookup
------

Locators
~~~~~~~~

Sixteen locators are held in flops. Locator ``n`` has a 64-bit prefix, a
length ``L`` from 0 to 64 and a valid bit. It matches when it is valid, ``L``
is at most 64, and the top ``L`` bits of the active SID equal the top ``L``
bits of the prefix (length 0 matches every SID). Of the matching locators the
longest wins, and of equal lengths the lower number. The function is the 16
bits of the SID that follow the locator, SID bits ``[127-L : 112-L]``.

SID function table
~~~~~~~~~~~~~~~~~~

Two ways of 256 entries of 64 bits, one SRAM each, are read at one index::

    sid_index = func[15:8] ^ func[7:0] ^ {loc[3:0], 4'b0000}

where ``loc`` is the winning locator number and ``func`` the function.

.. list-table:: SID entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:61
     - behaviour: 1 End.DT4, 2 End.DT6; 0 and 3 never hit
   * - 60:57
     - locator number
   * - 56:41
     - function
   * - 40:29
     - VRF
   * - 28:0
     - zero, ignored

A way hits when its entry is valid, its behaviour is 1 or 2, and its locator
number and function equal the packet's. Way 0 wins when both hit. A hit with
``SL`` above 0 is punted (SL_NONZERO), and so is a hit whose behaviour does
not match the inner type (FAMILY).

Route groups
~~~~~~~~~~~~

Route group ``g`` (0 to G-1) has a configured length ``Lg``, family and
enable, and one SRAM of 256 entries of 128 bits. A group takes part in a
lookup when it is enabled, its family is the packet's inner family, and
``Lg`` is at most 32 (IPv4) or 64 (IPv6). Its 64-bit key ``K`` is the
inner destination masked to ``Lg`` bits: for IPv6, ``D[127:64]`` with the low
``64-Lg`` bits cleared; for IPv4, ``{D[127:96]`` with the low ``32-Lg`` bits
cleared``, 32'b0}``. With ``fold`` the XOR of the eight bytes of ``K``::

    route_index_g = rotl8(fold, g mod 8) ^ vrf[7:0] ^ {vrf[11:8], 4'b0000}

.. list-table:: Route entry (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - valid
   * - 126
     - family: 0 IPv4, 1 IPv6
   * - 125:114
     - VRF
   * - 113:50
     - key ``K``
   * - 49:42
     - adjacency index
   * - 41:0
     - zero, ignored

A taking-part group hits when its entry is valid and its family, VRF and key
equal the packet's. Of the groups that hit, the one with the largest ``Lg``
wins, and of equal lengths the lower group. Its adjacency index selects the
adjacency entry.

Adjacency table
~~~~~~~~~~~~~~~

Two SRAMs of 256 entries of 128 bits are read as one 256-bit entry. Half 0
holds entry bits 127:0 and half 1 bits 255:128.

.. list-table:: Adjacency entry (256 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 255
     - valid
   * - 254:231
     - VNI
   * - 230:183
     - next-hop MAC
   * - 182:135
     - remote router MAC, the inner destination MAC
   * - 134:128
     - zero, ignored
   * - 127:0
     - remote VTEP IPv6 address

Rewrite
-------

A forwarded packet gets an 88-byte rewrite on ``rwN_data`` and
``rwN_strip`` = ``i``, the offset of its inner IP header: the editor replaces
the first ``i`` bytes of the packet with the rewrite, and fills in the two
length fields and the UDP checksum, which the gateway leaves zero.

.. list-table:: Rewrite (704 bits)
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0-5
     - destination MAC
     - adjacency next-hop MAC
   * - 6-11
     - source MAC
     - configured source MAC
   * - 12-13
     - TPID
     - 0x8100
   * - 14-15
     - TCI
     - ``{PCP, 1'b0, VLAN}`` from the configuration
   * - 16-17
     - EtherType
     - 0x86DD
   * - 18-21
     - version, traffic class, flow label
     - ``{4'h6, 8'h00, 4'h0, flow_hash}``
   * - 22-23
     - payload length
     - 0
   * - 24
     - next header
     - 17
   * - 25
     - hop limit
     - from the configuration
   * - 26-41
     - source address
     - configured source VTEP
   * - 42-57
     - destination address
     - adjacency remote VTEP
   * - 58-59
     - UDP source port
     - ``{2'b11, flow_hash[13:0]}``
   * - 60-61
     - UDP destination port
     - 4789
   * - 62-65
     - UDP length, checksum
     - 0
   * - 66-69
     - VXLAN flags, reserved
     - 0x08000000
   * - 70-72
     - VNI
     - adjacency VNI
   * - 73
     - reserved
     - 0
   * - 74-79
     - inner destination MAC
     - adjacency remote router MAC
   * - 80-85
     - inner source MAC
     - configured source MAC
   * - 86-87
     - inner EtherType
     - 0x0800 for IPv4 inner, 0x86DD for IPv6 inner

``flow_hash`` is the XOR of the 16-bit words of the inner source, the inner
destination, ``{8'h00, protocol}``, the source port and the destination port
(IPv4 addresses are two words each, IPv6 addresses eight).

Flow control and timing
-----------------------

A pipe takes one window every three cycles and delivers one result every
three cycles while ``rwN_ready`` is high. With ``rwN_ready`` high, the result
of a window leaves 15 cycles after its last beat: counting the edge at which
``hdrN_valid``, ``hdrN_ready`` and ``hdrN_last`` are sampled high as edge 0,
``rwN_valid`` is high for that packet after edge 15. The limit is 17.
Results leave in the order of their windows, punted or not.

The slice holds each window for three cycles, or for one cycle a beat when
it has more than three, so a short window takes as long as a whole one. The
15-cycle latency and the limit of 17 hold while the last beat of each window
is taken at least that long after the last beat of the window before. A
window sent sooner waits in the port buffers, and its wait carries over to
the windows behind it. While intake is open and ``rwN_ready`` is high,
window ``k`` of ``b(k)`` beats, with edge 0 at ``t(k)``, leaves
``15 + late(k)`` cycles after its last beat, where ``late`` is 0 before the
first window and::

    late(k) = max(0, late(k-1) + max(3, b(k)) - (t(k) - t(k-1)))

Because the port buffers then hold back the port, a three-beat window behind
short windows leaves within 18 cycles, a short window within 24 and a longer
window within 16. A window of three or more beats that follows nine idle
cycles at the port (``hdrN_valid`` low) leaves in 15 cycles again, and so
does a short window after eleven.

``rwN_valid`` and the result stay unchanged until taken, and no beat is
lost while ``hdrN_ready`` is low. The spine has a two-entry buffer at each
end of a pipe, the south buffer for header beats and the north buffer for
results. With ``rwN_ready`` low and three-beat windows back to back, a pipe
takes nine windows (seven that the slice counts and two results in the north
buffer), then two beats into the south buffer, before ``hdrN_ready`` falls.
With other traffic the slice can count one window fewer, and up to two more
beats can wait in its own input buffer. While the slice clears its tables it
takes no beat, and ``hdrN_ready`` falls once the south buffer holds two.

Once ``mbist_mode`` has passed its synchronizer, on the fifth ``core_clk``
edge that samples it high, a pipe completes the window it has begun by then
and takes at most two beats into the south buffer after it. This holds
while windows of up to three beats come at most one every three cycles.
Behind short windows that wait in the buffers, or in a window of more than
three beats, the buffers can fill first, and the rest of that window is
taken once intake opens again.

``pass_out`` equals ``pass_in`` three ``core_clk`` cycles before, in every
cycle, also during and after a core reset.

Tables and configuration
------------------------

Software writes an entry into the staging registers, then a command word.
The command crosses to ``core_clk``, where the whole entry and command are
copied in one cycle. The spine then sends four beats, entry bits
``[64k+63:64k]`` in beat k, to each slice that the command's mask selects,
with ``tbl_valid`` high in four consecutive cycles. It starts only when every
selected slice shows ``tbl_ready``. Each slice commits the whole entry in one
cycle, in the first cycle after beat 3 in which that SRAM has no lookup,
at most two cycles after beat 3. A lookup read before that cycle sees the
old entry and a lookup read after it sees the new one. The spine leaves at
least four cycles after beat 3 before the next command's first beat. The
command then ends, and the AHB-Lite side sees it end through the handshake.

Table targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Table
     - Index
     - Entry bits used
   * - 0, 1
     - SID way 0, way 1
     - 0-255
     - 63:0
   * - 2 to G+1
     - route group ``target-2``
     - 0-255
     - 127:0
   * - 11
     - adjacency
     - 0-255
     - 255:0
   * - 12
     - locator
     - 0-15
     - 71:0
   * - 13
     - configuration
     - 0-2
     - see below

A target or index outside this table ends the command with nothing written.

.. list-table:: Locator entry
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - prefix, bit 63 against SID bit 127
   * - 70:64
     - length ``L``; a length above 64 never matches
   * - 71
     - valid

.. list-table:: Configuration entries
   :header-rows: 1

   * - Index
     - Bits
     - Field
   * - 0
     - 47:0
     - source MAC
   * - 0
     - 59:48
     - VLAN
   * - 0
     - 62:60
     - PCP
   * - 0
     - 71:64
     - hop limit
   * - 1
     - 127:0
     - source VTEP IPv6 address
   * - 2
     - ``8g+6 : 8g``
     - length ``Lg`` of group g
   * - 2
     - ``8g+7``
     - family of group g, 1 for IPv6
   * - 2
     - ``96+g``
     - enable of group g

Each packet reads every flop-held value once: the locators and the route
group settings together when its locators are compared, and the rewrite
settings when its rewrite is assembled. A write to them takes effect in one
cycle, so a packet sees either all of an old entry or all of the new one.

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

Only word transfers at word addresses are supported. Any other size, an
address with ``ahb_haddr[1:0]`` not zero, an address that is not listed, and a
write to a read-only register get a two-cycle ERROR response at once, also
while busy is high, and change nothing. IDLE and BUSY transfers get an OKAY
response with no wait. Bits that a register does not list read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00-0x1C
     - STAGE0-STAGE7
     - RW
     - none
     - staged entry; STAGEk holds entry bits ``[32k+31:32k]``
   * - 0x20
     - COMMAND
     - RW
     - none
     - a write starts a command; bits 7:0 index, 11:8 target, 15:12 slice mask, 16 operation (0 table write, 1 MBIST run)
   * - 0x24
     - STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 MBIST done, bit 2 MBIST aborted, bit 3 MBIST failed (any fail bit set)
   * - 0x30-0x3C
     - MBIST_FAIL0-3
     - RO
     - 0
     - fail bit of each SRAM of slice N in bits G+3:0 (see MBIST)

STATUS busy is high from the data phase of a COMMAND write until the command
has ended and the handshake has returned to rest; after an AHB-Lite reset it
is high while the core side still carries out a command from before the
reset (see Resets). While busy is high, a write to STAGEk or COMMAND waits with
``ahb_hreadyout`` low, and completes in the cycle after busy falls. Reads
never wait. Poll STATUS until busy is low before you write STAGEk or COMMAND,
because a waiting write holds the bus, and every other target on it, for up
to a whole MBIST run, or until ``mbist_mode`` falls when the command waits
for the clear after a run. The staging and command registers have no reset,
so an AHB-Lite reset never changes an entry or command that the core side may
be copying.

MBIST
-----

MBIST tests all 48 SRAMs in parallel at ``core_clk`` with March C-, once with
a solid background and once with a checkerboard, ten operations for each
address in each background::

    any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)

In the solid background, every data bit of a word written with value ``v``
is ``v``. In the checkerboard, bit ``j`` of the word at address ``a`` is
``v ^ j[0] ^ a[0]``. A read compares the whole word with the value expected
in the same way.

You run MBIST by raising ``mbist_mode``, which closes header intake in every
pipe, and writing COMMAND with operation 1 (the other fields are ignored). The
command clears STATUS bits 1 to 3 and every MBIST_FAIL register. The core
side starts the run once every slice reports an empty lookup pipeline, and
only then do the collars take the SRAMs. Packets that were admitted before
are delivered normally. A window that still waits in the spine's south
buffer when ``mbist_mode`` rises (as when its pipe's ``rwN_ready`` is low) is
looked up after the run and the clear. When the run ends, the results are
copied to the ``hclk`` side, STATUS shows done, and the command ends. A run
takes about 5,200 ``core_clk`` cycles.

If ``mbist_mode`` is low when the command reaches the core side, or falls
before every slice reports an empty lookup pipeline, the command ends at once
with STATUS done and aborted, the collars never take the SRAMs, and the
tables are kept. If ``mbist_mode`` falls during the run, the run stops, the
collars release the SRAMs, and the command ends with STATUS done and
aborted, with the fail bits found so far.

.. list-table:: Fail bit order in bist_fail and MBIST_FAILn
   :header-rows: 1

   * - Bit
     - SRAM
   * - 0, 1
     - SID way 0, way 1
   * - 2 to G+1
     - route group ``bit-2``
   * - G+2, G+3
     - adjacency half 0, half 1

After the collars release the SRAMs, and once ``mbist_mode`` is low, every
slice clears all its table SRAMs. Header intake stays closed and table
commands are held until that clear ends. A table command written between the
end of a run and the fall of ``mbist_mode`` waits for that clear, and busy
stays high until then.

The ``bist_`` bus reaches every collar with a fixed latency. An operation on
``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_value`` and
``bist_checker`` is applied to every SRAM of the slice. Each collar compares
the read data at the output of the SRAM's first functional register and sets
its fail bit on a mismatch; ``bist_clear`` clears the fail bits.

Table clear
~~~~~~~~~~~

Each slice clears its tables after every release of ``core_rst_n`` and
after every MBIST run, once the collars have released the SRAMs and
``mbist_mode`` is low. The clear writes a zero entry at each of the 256
addresses of every SRAM of the slice at once, one address every three
cycles at most, so it ends within 800 ``core_clk`` cycles after it starts. Until it ends,
``tbl_ready`` is low, so the spine holds table commands, and header intake
is closed. A zero entry is never valid, so every lookup after the clear
misses until software writes the tables again.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles low
     - Empties every pipe, queue and port buffer. ``hdrN_ready`` and
       ``rwN_valid`` are low from the fifth ``core_clk`` edge after
       ``core_rst_n`` falls, and windows and results still in the gateway
       at that edge are lost. Clears the locators and configuration to 0
       (no locator valid, every group disabled). Stops an MBIST run. After
       release, and once ``mbist_mode`` is low, every slice clears its table
       SRAMs, with header intake closed and table commands held until the
       clear ends (see Table clear). A command that STATUS still shows busy
       after ``core_rst_n`` rises is carried out after the clear, and one
       whose busy fell before, during the reset included, is cleared with
       the tables. An open MBIST command with ``mbist_mode`` high starts a
       new run at once. ``pass_out`` and the ``hclk`` side are not affected.
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles low
     - Ends any AHB-Lite transfer. A STAGEk or COMMAND write that is waiting
       on busy is ended with nothing written. Clears STATUS's done, aborted
       and fail bits and MBIST_FAILn, and leaves STAGEk and COMMAND
       unchanged. A command whose COMMAND write has completed is carried out
       whole and once, in order with the others, whatever AHB-Lite resets
       follow: one that the core side has not copied yet is copied during
       the reset while ``core_clk`` is fast enough (see below). From the
       first cycle after the release, busy reads 1 while the core side
       still carries out a command from before the reset, and writes wait
       meanwhile. Busy then reads 0 until the next COMMAND write, and never
       reads 0 and then 1 without one. An MBIST run in progress goes on to
       its end, with busy 1 until then, but its result never reaches STATUS
       or MBIST_FAILn. Tables, locators and configuration are not affected.

An AHB-Lite transfer in the first cycle after ``ahb_hresetn`` rises is taken
normally. A header offered in the first cycle after ``core_rst_n`` rises is
taken into the spine's south buffer, and enters the slice once the clear has
ended.

An AHB-Lite reset holds the request of an open command for its first three
cycles, and the core side copies the command by the third ``core_clk`` edge
after the request rises. The core side's answer that it has the command
reaches the ``hclk`` side by the third ``hclk`` edge after that, and from
then on busy stays 1 and writes wait until the command has ended. Four cycles
therefore let the core side copy the command and report it before a write in
the first cycle after the release can change staging, as long as the
``core_clk`` period is at most the ``hclk`` period. With a slower
``core_clk``, as in a PLL bypass, hold ``ahb_hresetn`` low for ``R`` cycles
such that ``R - 1`` ``hclk`` periods exceed three ``core_clk`` periods (nine
cycles for 5 ns). With a ``core_clk`` period of four ``hclk`` periods (8 ns)
or more, the request can end before the core side sees it, so a command
written just before the reset can be lost however long the reset is.

Staging, COMMAND and the request have no reset. At power-up, keep
``core_rst_n`` low until ``ahb_hresetn`` has been low for four ``hclk``
cycles, so that the AHB-Lite reset has dropped any request left by the
power-up before the core side leaves its reset; otherwise the core side can
carry out the power-up content of staging and COMMAND as a command. Both
resets asserted together at power-up for their minimum lengths meet this
while the ``hclk`` period is at most four times the ``core_clk`` period
(2.96 ns at the rated ``core_clk``).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a table write on one SRAM in one cycle
     - The lookup reads; the write commits within two cycles, and the
       packet sees the old entry.
   * - A locator or configuration write while packets pass
     - Each packet sees the whole old or the whole new value.
   * - A staging or COMMAND write while a command is open
     - Waits with ``ahb_hreadyout`` low until the command ends.
   * - Two commands
     - The second waits; commands are carried out in order.
   * - An MBIST command during traffic
     - With ``mbist_mode`` high, admitted packets are delivered first; with
       it low, the command is aborted at once.
   * - ``mbist_mode`` falls during a run
     - The run is aborted, then the tables are cleared.
   * - A table command while ``mbist_mode`` is high and no run has ended
       since it rose
     - Carried out at once.
   * - A table command after a run while ``mbist_mode`` is high
     - Waits until ``mbist_mode`` falls and the clear ends.
   * - A header while a slice clears or ``mbist_mode`` is high
     - Not taken once the spine's south buffer holds two beats.
   * - ``core_rst_n`` during an MBIST result read
     - The read returns the ``hclk`` copy, which a core reset never changes.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) every flop is on one of
60 chains of at most 1,500 flops, shifted by ``scan_clk``. Each slice has
chains 0 to 11 on its ``scan_in``/``scan_out`` ports, which the top connects
to ``scan_in[12N+k]``/``scan_out[12N+k]``. The spine's chains are 48 to 59,
and chain 59 holds only the ``hclk`` flops. A scan flop's output is inverted,
so a chain may invert the data that it shifts; each chain's polarity is
listed with the chain order that the flow writes.
