pdcch_tx interface
==================

pdcch_tx takes DCI descriptors from the L1 controller, encodes each one into the PDCCH resource elements of its CCEs, and writes them with their DMRS into a double-buffered grid. The resource-element mapper reads the grid on its own clock. Software configures the CORESETs and loads the reliability tables over APB.

This document is the reference for the testbench and the reference model. A number or rule that verification needs is stated here once. The encoding steps follow the multiplexing and channel coding standard (polar coding, clause 5.3.1; rate matching, clause 5.4.1; DCI CRC and scrambling mask, clause 7.3.2) and the physical channels standard (PDCCH scrambling, clause 7.3.2.3; CCE-to-REG mapping, clause 7.3.2.2; mapping to resource elements, clause 7.3.2.5; PDCCH DMRS, clause 7.4.1.3). Where this document fixes a choice that the standards leave to the implementation, this document rules.

The RTL is parameterized by ``LANES``, the number of encoder lanes (1 or 2). The block is built with ``LANES`` = 1, chosen from the first synthesis (pdcch_tx plan, Sizing). With one lane, the table window of lane 1 ends with ``apb_pslverr``.

Ports
-----

Every input is registered before any logic and every output comes from a flop, apart from the reset gating described under Resets.
The one exception is ``dci_valid``, which also opens the clock gate of the input data register (``dci_valid`` with ``dci_ready`` high) through one AND-OR cell, so that the 64 data flops are clocked only at edges that can take a beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - rst_n
     - in
     - 1
     -
     - Core reset, active low
   * - dci_valid
     - in
     - 1
     - clk
     - Descriptor beat valid
   * - dci_last
     - in
     - 1
     - clk
     - Last beat of a descriptor
   * - dci_data
     - in
     - 64
     - clk
     - Descriptor beat
   * - dci_ready
     - out
     - 1
     - clk
     - Beat accepted when dci_valid and dci_ready are high at a rising edge
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - presetn
     - in
     - 1
     -
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB control
   * - apb_paddr
     - in
     - 12
     - pclk
     - Byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - Write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - Read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - pclk
     - Transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - Transfer error, valid with apb_pready
   * - rd_clk
     - in
     - 1
     -
     - Mapper clock, 491.52 MHz, asynchronous to clk
   * - rd_rst_n
     - in
     - 1
     -
     - Mapper-side reset, active low
   * - map_rd_en
     - in
     - 1
     - rd_clk
     - Read request
   * - map_rd_addr
     - in
     - 10
     - rd_clk
     - Read address {buffer, word}
   * - map_rd_data
     - out
     - 64
     - rd_clk
     - Read data, four edges after the request
   * - map_slot_ready
     - out
     - 2
     - rd_clk
     - Bit b is high while buffer b holds a completed slot
   * - scan_en, scan_mode
     - in
     - 1
     -
     - Scan shift enable and scan mode, both 0 in functional use
   * - scan_in
     - in
     - 24
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 24
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

The clocks are asynchronous to each other.
The clk-side logic, the APB front end and the read pipeline each have their own reset.
``scan_mode`` selects the raw reset ports in place of the reset synchronizers.
``scan_en`` enables the scan path of every flop and opens every clock gate.

Descriptor stream
-----------------

A descriptor is four beats of 64 bits.
Descriptor bit ``64 b + j`` is bit ``j`` of beat ``b``, and beat 3 carries ``dci_last``.
A beat is taken at each rising edge of clk with ``dci_valid`` and ``dci_ready`` high.
``dci_valid`` may fall, and ``dci_data`` and ``dci_last`` may change, before a beat is taken.
``dci_data`` and ``dci_last`` are ignored while ``dci_valid`` is low.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 15:0
     - crc_rnti
     - RNTI that masks the last 16 CRC bits
   * - 31:16
     - n_id
     - Scrambling identity n_ID
   * - 47:32
     - n_rnti
     - Scrambling n_RNTI
   * - 49:48
     - coreset
     - CORESET index, 0 to 2
   * - 52:50
     - al_code
     - Aggregation level 1, 2, 4, 8, 16 for codes 0 to 4
   * - 60:53
     - first_cce
     - First CCE of the candidate
   * - 61
     - last_of_slot
     - The slot is closed when this descriptor leaves the check stage
   * - 62
     - marker
     - Slot marker, carries no DCI
   * - 63
     - reserved
     - Ignored
   * - 71:64
     - length
     - Payload length A, 12 to 140
   * - 78:72
     - power
     - Power index, copied into each REG
   * - 83:79
     - slot
     - Slot number, 0 to 19
   * - 91:84
     - reserved
     - Ignored
   * - 255:92
     - payload
     - Right-aligned: payload bit a_i is descriptor bit 256 - A + i. Bits below 256 - A are ignored.

Payload bit a_0 is the first bit of the DCI in the order of the coding standard, so it is the first bit that enters the CRC.
A slot marker uses only ``marker``, ``slot`` and ``last_of_slot``.

Framing
~~~~~~~

The ingress counts beats from 0.
A descriptor is accepted for checking when ``dci_last`` comes with beat 3.
If ``dci_last`` comes with beat 0, 1 or 2, the beats so far are dropped, the framing counter is incremented, and the next beat is beat 0.
If beat 3 comes without ``dci_last``, the descriptor is dropped, the framing counter is incremented, and every further beat is discarded up to and including the next one with ``dci_last``.
A descriptor lost to framing has no slot, so its ``last_of_slot`` flag has no effect.

Checks
~~~~~~

A framed descriptor is checked in the order below.
The first check that fails decides the cause, the descriptor is dropped, and the counter of that cause is incremented.
A drop in the same cycle as a software write of that counter is not counted, because the write wins.
A DCI that passes every check enters the queue.

.. list-table::
   :header-rows: 1

   * - Order
     - Check
     - Counter
   * - 1
     - ``slot`` is at most 19, and is not the number of a slot that was already closed by a ``last_of_slot`` flag and is still the current slot
     - slot
   * - 2
     - DCI only: ``coreset`` is at most 2, ``al_code`` is at most 4, and A is 12 to 140
     - field
   * - 3
     - DCI only: K = A + 24 is at most E = 108 x AL
     - size
   * - 4
     - DCI only: the CORESET is enabled in the active set of the slot's buffer
     - coreset
   * - 5
     - DCI only: first_cce + AL is at most the CORESET's number of CCEs
     - cce

A descriptor that passes check 1 takes part in slot tracking even when a later check drops it: it can open a new slot, and its ``last_of_slot`` flag closes the slot.
A DCI dropped by checks 2 to 5 is counted in its slot's status word as dropped.

Slots and buffers
~~~~~~~~~~~~~~~~~

Each slot uses buffer ``slot mod 2``.
The ingress keeps the current slot.
A descriptor whose slot differs from the current one, or the first descriptor after reset, starts a new slot:

1. The current slot, if it is still open, is closed.
2. The ingress waits until every DCI of the slot that last used the new slot's buffer has been written and that slot's status word is in the grid.
3. ``map_slot_ready`` for the buffer falls.
4. The buffer's rows are cleared: every grid word from 0 to 415 of the buffer is written to zero. The status word (word 511) is not cleared, so it keeps the last completed slot's number until the new slot's status overwrites it.
5. The active CORESET set of the buffer is loaded. If the shadow set's commit bit is 1, the shadow set is copied. If it is 0, the active set of the other buffer is copied, so a slot never sees a half-written configuration. After reset the active sets are all zero, so every CORESET is disabled until a committed shadow set is copied.
6. The buffer's DMRS states are computed from the new active set and the slot number. Lanes can take DCIs of the new slot before this ends, and their REG output waits for it.

``dci_ready`` is low from the descriptor's last beat until step 5 is done.
The L1 controller sends slot numbers in sequence modulo 20 and sends a slot marker for each slot without DCIs.
It does not start slot n + 2 before the mapper has read slot n.
A slot number that skips ahead is taken as a new slot and reuses its buffer under the same rules.

A slot is complete when it is closed (by a ``last_of_slot`` flag or by the start of a later slot) and every DCI taken into the queue for it has its last REG in the grid.
Then its status word is written, and after that the buffer's ``map_slot_ready`` bit rises.
It reaches rd_clk through a two-flop synchronizer and an output register.
The bit stays high for at least 8 clk cycles, even when the next slot of the buffer is already waiting, so the mapper sees every completed slot for at least one rd_clk cycle.

The status word is word 511 of the buffer:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Slot number
   * - 15:8
     - DCIs written, saturating at 255
   * - 23:16
     - DCIs dropped by checks 2 to 5, saturating at 255
   * - 24
     - 1 when the slot was closed by a ``last_of_slot`` flag, 0 when a later slot closed it
   * - 31
     - 1
   * - all others
     - 0

Encoding
--------

Each DCI goes to one lane, in arrival order, to the first lane that is free (lane 0 before lane 1).
The lane computes the bits below.
The model follows the same steps.

1. CRC. The 24-bit CRC (generator CRC24C) is computed over 24 ones followed by a_0 to a_(A-1), with the register starting at zero. The CRC bits p_0 to p_23 follow the payload, p_0 first. The last 16 CRC bits p_8 to p_23 are XORed with ``crc_rnti`` bits 15 down to 0 (p_8 with bit 15). This gives c_0 to c_(K-1).
2. Input interleaving. c'_k = c_(Pi(k)), with Pi built from the 164-entry pattern of the coding standard for K = A + 24.
3. Code length. N is 128 for AL 1, 256 for AL 2 and 512 for AL 4, 8 and 16, which is what clause 5.3.1 gives for E = 108 x AL and every K from 36 to 164, so N depends on AL alone.
4. Rate-matching mode. Repetition for AL 8 and 16. For AL 1, 2 and 4, puncturing when 16 K <= 7 E, else shortening.
5. Frozen set. The pre-frozen positions are J(n) for the n that rate matching drops (n < N - E when puncturing, n >= E when shortening), and when puncturing also the positions 0 to T - 1. T is ceil(3N/4 - E/2) when E >= 3N/4, else ceil(9N/16 - E/4). Every legal AL has E >= 3N/4, so T is 42 for AL 1, 84 for AL 2 and 168 for AL 4. J is the sub-block interleaver's index map below.
6. Information set. The reliability order is the table of the lane, entry 0 least reliable. The lane walks the table from entry 511 down and keeps the first K entries that are below N and not pre-frozen. Entries 512 to 517 in word 73 are never read.
7. u vector. The kept positions, taken in increasing position order, receive c'_0 to c'_(K-1). Every other u bit is 0.
8. Polar transform. d = u G with G the n-fold Kronecker power of [[1, 0], [1, 1]], computed at 512 points. With u above N zero, d_0 to d_(N-1) is the N-point codeword.
9. Sub-block interleaving. y_n = d_J(n) with J(n) = P(floor(32 n / N)) x (N / 32) + n mod (N / 32), and P the 32-entry pattern of clause 5.4.1.1.
10. Rate matching. e_k = y_((k + N - E) mod N) when puncturing, e_k = y_k when shortening, e_k = y_(k mod N) for repetition, for k = 0 to E - 1.
11. Scrambling. f_k = e_k XOR c(k), with the Gold sequence c of the physical channels standard and c_init = (n_rnti x 2^16 + n_id) mod 2^31.
12. REG order. The DCI's REGs are taken symbol by symbol, and within each symbol in increasing RB order. REG r (from 0) takes f_(18 r) to f_(18 r + 17).

If software loads a table that is not a permutation of 0 to 511, a repeated entry still counts towards K, so fewer than K positions may be kept. The kept positions then receive c'_0 onwards and the remaining c' bits are dropped.

CCEs and REG bundles
~~~~~~~~~~~~~~~~~~~~

A CORESET covers the RBs of the 6-RB groups set in its frequency map (group g is grid RBs 6g to 6g + 5, g = 0 to 44), for ``duration`` symbols starting at grid symbol 0.
Its RBs are numbered from 0 in increasing grid order.
REG number i x duration + l is RB i in symbol l, so the CORESET has N_REG = 6 x (groups set) x duration REGs and N_CCE = (groups set) x duration CCEs.
The bundle size L is 6 when non-interleaved.
When interleaved, L is 6 if ``bundle6`` is set, else 2 for one symbol and ``duration`` for two or three.
Bundle j is REGs jL to jL + L - 1, which are L / duration RBs in each symbol.
CCE n holds bundles f(6n/L) to f(6n/L + 6/L - 1), where f(x) = x when non-interleaved.
When interleaved, with R from the ``interleaver`` field, C = N_REG / (L R), x = c R + r, 0 <= r < R, 0 <= c < C, f(x) = (r C + c + shift) mod (N_REG / L).
A CORESET's CCE count is (groups set) x duration whether or not it is enabled, so an enabled CORESET with no group set fails check 5 for every DCI. Software keeps N_REG a multiple of L R for an interleaved CORESET. With other values the REG placement is not specified, but no write leaves the CORESET's RBs.

The DCI covers CCEs ``first_cce`` to ``first_cce + AL - 1``.
Its REGs are every RB of its bundles in every symbol of the CORESET.

REG contents
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 23:0
     - 12 QPSK symbols, RE k at bits 2k + 1 (Q) and 2k (I)
   * - 30:24
     - Power index of the DCI
   * - 31
     - Occupied flag, 1

REs 1, 5 and 9 carry DMRS.
The other nine REs, in increasing order, carry the REG's 18 bits: RE k takes bits f_(2i) in I and f_(2i+1) in Q, where i is its rank among the nine.
A QPSK bit is the bit b of the standards' modulation, so a 0 is the positive amplitude.

DMRS
~~~~

For a REG in grid RB ``rb`` and grid symbol l, the three DMRS REs take c(6m) to c(6m + 5), with RE 1 taking c(6m) (I) and c(6m + 1) (Q), RE 5 the next two and RE 9 the last two.
The sequence c is the Gold sequence with c_init = (2^17 (14 s + l + 1)(2 N + 1) + 2 N) mod 2^31, where s is the slot number and N the CORESET's ``dmrs_id`` in the buffer's active set.
m is ``rb`` + ``carrier_rb`` when the CORESET's ``dmrs_ref`` bit is 0 (reference point at common RB 0), and ``rb`` minus the CORESET's lowest grid RB when it is 1 (reference point at the CORESET's lowest RB, as for CORESET 0 set up by the MIB).
``carrier_rb`` is the carrier's first RB counted from common RB 0, from the same active set.

The block writes DMRS only in REGs that hold a DCI. It therefore supports a precoder granularity of one REG bundle, and not all contiguous RBs.

Grid
----

A grid word holds the REGs of RB 2m (bits 31:0) and RB 2m + 1 (bits 63:32) in one symbol.
Word w = 137 l + floor(rb / 2) for grid symbol l (0 to 2) and grid RB ``rb`` (0 to 272), so words 0 to 410 hold the grid.
The three grid symbols are OFDM symbols 0 to 2 of the slot.
Word 511 is the status word.
Words 411 to 510 read as zero.
Grid RBs 270 to 272 lie outside the 45 groups of a frequency map, so no DCI writes them.

A word that no DCI of the slot touched reads as zero, because the buffer was cleared at slot start.
Each REG written by a DCI replaces all 32 bits of that REG, and the other REG of the word is unchanged.

Read port
~~~~~~~~~

``map_rd_addr`` is {buffer, word}.
At a rising edge of rd_clk with ``map_rd_en`` high, the address is sampled.
The word appears on ``map_rd_data`` after the fourth following rising edge and stays until the fifth.
For a rising edge with ``map_rd_en`` low, ``map_rd_data`` is zero in the same cycle four edges later.
One read can be requested in every cycle.

The mapper waits for ``map_slot_ready`` of the buffer and checks the status word's slot number before it uses a buffer.

APB registers
-------------

Registers are 32 bits at word addresses.
Bits that the table does not name read as 0, and writes to them are ignored.
Every APB input is registered, so a transfer takes at least three pclk cycles (the setup cycle and two access cycles). APB_STATUS is served on the pclk side. Every other address, unmapped ones included, crosses to the clk side and back, so its transfers take longer.
Unmapped addresses and the table window of a lane that is not built end with ``apb_pslverr``: a read then returns 0 and a write changes nothing.
Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 + 0x10 c
     - CS_FREQ_LO (c = 0 to 2)
     - RW
     - Frequency map, groups 31 to 0 (bit g is group g)
   * - 0x004 + 0x10 c
     - CS_FREQ_HI
     - RW
     - Bits 12:0 groups 44 to 32
   * - 0x008 + 0x10 c
     - CS_MODE
     - RW
     - Bits 1:0 duration (1 to 3; 0 disables), bit 4 interleaved, bit 5 bundle6, bits 9:8 interleaver (0: R = 2, 1: R = 3, 2 and 3: R = 6), bits 24:16 shift (0 to 274), bit 28 dmrs_ref, bit 31 enable
   * - 0x00C + 0x10 c
     - CS_DMRS
     - RW
     - Bits 15:0 dmrs_id
   * - 0x030
     - CARRIER
     - RW
     - Bits 11:0 carrier_rb (0 to 2199; a larger value gives DMRS bits that are not specified)
   * - 0x034
     - COMMIT
     - RW
     - Bit 0 commit
   * - 0x040
     - DROP_FRAMING
     - RW
     - Bits 15:0 descriptors lost to framing, saturating; a write clears it
   * - 0x044
     - DROP_SLOT
     - RW
     - Drops by check 1, as above
   * - 0x048
     - DROP_FIELD
     - RW
     - Drops by check 2, as above
   * - 0x04C
     - DROP_SIZE
     - RW
     - Drops by check 3, as above
   * - 0x050
     - DROP_CORESET
     - RW
     - Drops by check 4, as above
   * - 0x054
     - DROP_CCE
     - RW
     - Drops by check 5, as above
   * - 0x060
     - STATUS
     - RO
     - Bits 4:0 current slot, bit 8 a slot is current, bit 9 current slot closed, bit 12 ``idle`` (see below), bits 17:16 map_slot_ready as seen in clk
   * - 0x400 + 0x400 n + 8 w
     - TABLE_LO (lane n, word w = 0 to 127)
     - RW
     - Table word bits 31:0
   * - 0x404 + 0x400 n + 8 w
     - TABLE_HI
     - RW
     - Table word bits 63:32
   * - 0xFFC
     - APB_STATUS
     - RW1C
     - Bit 0 core reset seen: set when the clk-side logic was in reset during an access, or is found in reset by one. Served on the pclk side.

The CORESET registers, CARRIER and COMMIT form the shadow set.
A CORESET is enabled when ``enable`` is 1 and ``duration`` is 1 to 3.
Software clears COMMIT before it edits the shadow set and sets it afterwards, so a slot that starts during the edit takes the previous slot's set.
The shadow set is copied as described under Slots and buffers, so a write takes effect at the next slot start, never during a slot.

A table word holds seven 9-bit entries: entry 7w + j at bits 9j + 8 to 9j, bit 63 unused.
Words 0 to 73 hold the order.
A write of TABLE_LO is held in a staging register of the lane and does nothing else.
A write of TABLE_HI writes the whole word, with the staged low half.
A read of either half reads the word from the table.
A table access waits until the lane's current scan ends, and the lane starts no scan while an access waits.
A DCI therefore always sees a table that no write changes during its scan.
Software loads a table only while STATUS ``idle`` is 1, since a scan between two words sees a mixture of old and new words.
It stops the L1 controller after the last beat of a descriptor, then reads STATUS until ``idle`` reads 1, and then writes the table. No scan runs during those writes, because no descriptor is left in the block to start one.

STATUS ``idle``
~~~~~~~~~~~~~~~

``idle`` is 1 when the ingress holds no descriptor and no lane holds a DCI.
The ingress holds a descriptor from the clk edge after the one that takes its first beat until a lane loads it from the queue, or until it leaves the check stage with nothing queued: as a slot marker or dropped by any of checks 1 to 5.
For a slot's first descriptor the check stage includes the slot start and the clear of the slot's buffer.
A lane holds a DCI from the edge that loads it until the edge at which the lane issues its last REG to the grid writer.
The REGs still in the lane's DMRS and output stages after that edge are written to the grid without reading the table.
A descriptor lost to framing is held no longer than the beat that loses it (``dci_last`` with beat 0, 1 or 2, or beat 3 without it). After a loss at beat 3 the remaining beats are taken and discarded, and they count as beats taken below.
The bit is formed from the ingress and lane state in the cycle in which the clk side serves the read, so it adds no register and crosses to pclk with the other read data.

For verification, let t1 be the clk edge that takes a descriptor's first beat and t2 the edge at which the descriptor leaves the check stage with nothing queued, at which its lane issues the DCI's last REG, or that takes the beat that loses it to framing.
A read of STATUS is served at the clk edge that loads the clk side's read data.

.. list-table::
   :header-rows: 1

   * - Read served at clk edge t
     - ``idle``
   * - After rst_n with no beat taken since
     - 1
   * - t1 + N1 <= t <= t2, with N1 = 2
     - 0
   * - t >= t2 + N2, with N2 = 1, no other descriptor held and no beat taken at an edge from t2 to t - N1
     - 1
   * - Any other edge
     - 0 or 1

A read is served at least four clk edges after its request reaches the clk side, and that request leaves the pclk side two pclk cycles after the edge that samples the setup phase, so every read is served more than 20 ns after it starts. N1 is therefore far below the clk-side latency of an APB read, and a read that software starts after the last beat that the L1 controller offered returns 0 while that DCI is in the block.

APB timing and errors
~~~~~~~~~~~~~~~~~~~~~

``apb_pready`` is high for exactly one cycle per transfer.
Every transfer ends, with these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Normal access
     - OKAY, read data as stated
   * - Unmapped address
     - ``apb_pslverr``
   * - An access to any address but APB_STATUS: the clk-side logic is in reset when the access starts, or enters reset before the access is acknowledged
     - ``apb_pslverr``, read data 0, APB_STATUS bit 0 set. A write may or may not have taken effect.
   * - The pclk-side logic is in reset when the access starts
     - The transfer is held with ``apb_pready`` low until the pclk logic leaves reset, then served
   * - presetn falls during an access
     - The transfer is abandoned. A write that has already reached the clk side completes there with its own address and data, or does not happen.

Resets
------

Each reset port is active low and may change at any time.
Each domain's logic sees its reset through a two-flop synchronizer in that domain, on both edges, so the logic enters and leaves reset on clock edges.
The handshake and status outputs (``dci_ready``, ``apb_pready``, ``map_slot_ready``, ``map_rd_data``) are forced low by the synchronized reset from the edge at which the logic enters reset, so no port accepts or offers a transfer while the logic behind it is in reset.
The synchronizer delays both edges, so these outputs fall two clock edges after the reset port falls (``dci_ready`` stays high for two clk edges after ``rst_n`` falls) and are released two edges after it rises.
With ``scan_mode`` at 1 the reset port gates them at once.
The reset of one domain does not reset the others.
The clocks run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - rst_n
     - 40 ns
     - Clears the ingress, queue, lanes, DMRS states, grid writer, slot state, counters, configuration (shadow and active sets) and the TABLE_LO staging registers. ``dci_ready`` low. Grid and table contents are kept. ``map_slot_ready`` falls on the rd_clk side after its synchronizer. An APB access in flight to any address but APB_STATUS ends with ``apb_pslverr``.
   * - presetn
     - 40 ns
     - Clears the APB front end. ``apb_pready`` and ``apb_pslverr`` low. The clk side is unaffected apart from the abandoned access.
   * - rd_rst_n
     - 8 rd_clk cycles
     - Clears the read pipeline and the ready synchronizer. ``map_rd_data`` and ``map_slot_ready`` are zero. Reads requested during reset, or in the two cycles after it ends, return zero.

The 40 ns cover four pclk periods, so the pclk side always sees a clk-side reset, and ends any open request before the clk side leaves reset.
The pclk side judges whether the clk side is in reset from its synchronized view, and gives a core that it finds in reset four pclk cycles to leave it. An access that starts less than four pclk cycles before rst_n rises can therefore end OKAY, served after the reset.
A reset reaches its domain's logic and gating after two edges of that domain's clock. An APB master that is reset together with presetn and abandons a transfer at the raw presetn edge can therefore see ``apb_pready`` in those two pclk cycles, and ignores it.
After rst_n rises, ``dci_ready`` rises within 4 clk cycles, and the first beat offered in that cycle is taken.
After presetn rises, an access started in the first cycle is served.
After rd_rst_n rises, a read requested in the third cycle is served.
A descriptor that was partly taken when rst_n fell is lost, and the L1 controller starts again with beat 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two DCIs on one REG
     - The REG holds all 32 bits of one of the two. Which one is not specified.
   * - Read and write of one word in the same cycle
     - Each REG of the word reads either its old or its new contents.
   * - APB table access during a scan
     - The access waits for the scan's end. The next scan waits for the access.
   * - Table load while descriptors arrive
     - Software stops the L1 controller after the last beat of a descriptor, reads STATUS until ``idle`` is 1, and then loads the table, so no scan falls between two of its words.
   * - Clear writes and lane writes
     - A lane never writes a buffer that is being cleared, because the slot's DCIs wait for the clear. The clear of one buffer uses bank cycles that lane writes to the other buffer leave free.
   * - Configuration write during a slot
     - Goes to the shadow set and is used from the next slot start that finds COMMIT set.
   * - Descriptor of a new slot while the buffer's previous slot is still in the lanes
     - ``dci_ready`` stays low until that slot is complete and the buffer is cleared.

Throughput and latency
----------------------

Each lane accepts one DCI every 96 clk cycles at any aggregation level.
A slot of 32 DCIs per lane is in the grid, with its ``map_slot_ready`` bit high, within 3,850 clk cycles (3.5 us) of its first beat.
The workload test prints both figures:

- ``FIGURE slot_cycles N``: the largest number of clk cycles from a slot's first beat to its ``map_slot_ready`` bit rising.
- ``FIGURE dci_interval_cycles N``: the longest interval between two DCIs taken by one lane while the queue is not empty. At the ports this is measured while back-to-back descriptors keep the queue full, as the largest interval between the last beats of descriptors i and i + ``LANES``, leaving out intervals that contain a slot start, since each such last beat is taken when a lane takes a DCI from the queue.
