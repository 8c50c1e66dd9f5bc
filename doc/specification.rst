Specification
=============

The engine aggregates COUNT, SUM, MIN and MAX per key over rows of a 32-bit unsigned key
and a 32-bit signed value. Rows arrive in batches on an 8-lane link, are hashed into
four partitions and are aggregated in on-chip tables, where each key has two candidate
sets of 6 ways and a small stash. A new key that a partition refuses, because the
partition has reached its threshold or both of the key's sets and the stash are full,
is spilled: its rows are sorted into runs of 4,096 and written to an
external 2M x 36 synchronous SRAM. When the last row has passed the partitions, the
tables are drained and sorted, and a merge combines the table run with up to 256 SRAM
runs into one stream of group records in ascending key order, which leaves on a 4-lane
link. The ports and registers are given in the Interface note, and the unit boundaries
in the Unit interfaces note. This note gives the rules that both the bit-exact model
(``model/groupby_model.py``) and the RTL follow, and the derivation of every size and
rate.

Rows, batches and queries
-------------------------

A row is 64 bits, a key (unsigned) and a value (signed, two's complement). A batch
carries 0 to 256 rows. Batches are committed by the ingress receiver in sequence order,
and rows are numbered in commit order from 0 across the whole query. This number, the
query row index, is the one reported as a switch row or a first set-full row. A query
holds at most 2^32 - 1 rows (indices 0 to 2^32 - 2), so a COUNT fits in 32 bits and a
SUM cannot overflow 64 bits.

A query goes through these states (``STATUS.state``):

========  ===================================================================================
State     What happens
========  ===================================================================================
sweep     every key word of every table is written empty (256 cycles), XOFF held, ARM refused
idle      ready for ARM
ingest    the receiver is armed, batches are committed, rows are probed, refused rows are
          sorted into runs and written to SRAM
drain     the last batch (flag LAST) has been committed, its end-of-query marker has passed
          every partition, the tables are drained and the table run is sorted
merge     the runs and the table run are merged and combined, records leave in batches
          of up to 1,024 payload bytes
finish    the end-of-query frame has been queued, the engine waits until every egress
          batch is acknowledged
abort     a cause has been seen, the pipelines are flushed and the end-of-query frame with
          the cause is sent
========  ===================================================================================

After finish or abort the query has ended, and the engine sweeps the tables and
returns to idle. The end of the query's rows is carried by a marker that the receiver
writes behind the rows of the LAST batch. Dispatch copies it into all four partition
FIFOs behind every row of the query, each partition passes it through its probe
pipeline and its spill FIFO, and a partition drains its table only after the marker has
left the pipeline. The run generator closes the last run when it holds all four
markers, and the merge starts when the table run is sorted and every SRAM write has
been issued (``write_idle``). A row can therefore never reach a set after that set was
drained, or a run after it was closed.

Hash and partitions
-------------------

Every key has two hashes, each a CRC of the key finished by a multiplication. Both CRCs
are reflected, run over the key's four bytes with the least significant byte first,
start from a register of 0 and have no final XOR. CRC-32 uses the polynomial
0xEDB8_8320 and CRC-32C the polynomial 0x82F6_3B78 (the bit-reversed forms of
0x04C1_1DB7 and 0x1EDC_6F41). Then

    h1 = CRC-32(key) x 0x9E37_79B1 mod 2^32

    c = CRC-32C(key),  f = c[31:16] xor c[15:0],  h2 = f x 0x9E37 mod 2^16

and the fields are taken from the top bits:

=============  ==================================================================
Field          Source
=============  ==================================================================
partition      h1 bits 31:30
left set       h1 bits 29:23
right set      h2 bits 15:9
=============  ==================================================================

Check values:

============  ============  ============  ============  ======  =========  ====  =====
Key           CRC-32        CRC-32C       h1            h2      Partition  Left  Right
============  ============  ============  ============  ======  =========  ====  =====
0x0000_0000   0x0000_0000   0x0000_0000   0x0000_0000   0x0000  0          0     0
0x0000_0001   0xB8BC_6765   0xDD45_AAB8   0x53D5_39D5   0xED5B  1          39    118
0x1234_5678   0x8E29_58CE   0xFA74_5634   0x0DD1_C46E   0x81C0  0          27    64
0xFFFF_FFFF   0xDEBB_20E3   0xB798_B438   0x9CB2_07F3   0x8760  2          57    67
============  ============  ============  ============  ======  =========  ====  =====

The model computes these with table-driven CRCs, and the model tests compare them with
a bitwise CRC, with the catalogue check values of both CRCs over the ASCII digits 1 to
9 (0xCBF4_3926 and 0xE306_9283 with the usual all-ones start and final XOR) and, for
CRC-32, with zlib's ``crc32`` of the four key bytes XOR zlib's ``crc32`` of four zero
bytes, which removes the start and final XOR.

A CRC is linear over GF(2), so dispatch computes both CRCs of a key as constant XOR
matrices in one pipeline stage and the multiplications in the next. h1 takes three
16 x 16 products, that of the two low halves and the two cross products shifted up by
16 bits, because the product of the high halves lies above bit 31. h2 takes one. The two rows
that dispatch takes per engine cycle each have their own lane of four multipliers, and
rows of one partition keep their commit order.

The multiplications are needed because a CRC alone ignores some key bits in each
output bit. Bits 31:30 of CRC-32 do not depend on key bits 8 to 13, 16, 17, 23 and 26
to 29, so the keys (id << 8) | type with 64 ids would fall into the partitions of their
type alone, and keys of two 6-bit fields (a << 13) | b would reach only 64 sets of a
half. The multiplication carries every CRC bit into the top bits.

The multiplier 0x9E37_79B1 is odd, with inverse 0x0E8B_2F51 mod 2^32, and CRC-32 over
exactly 32 bits from a zero register is an invertible linear map, so h1 is a bijection
on 32-bit keys. The key of a chosen h1 is CRC-32^-1(h1 x 0x0E8B_2F51 mod 2^32). A test
therefore picks the partition and left set of a key directly, and reaches a chosen
right set as well by stepping the low 23 bits of h1 until h2 gives that set, about 128
tries. The model's ``key_for`` does this.

We measured how the hashes spread structured keys (section "Set-full refusals below the
threshold"). No key family of the study is refused below the threshold, and the
busiest partition's share of a family's keys is close to that of random keys of the
same count.

Aggregation partition
---------------------

A partition has a table of two halves, each of 128 sets of 6 ways, so 1,536 slots, and
a stash of 4 register slots. The left half is indexed by the key's left set and the
right half by its right set. A key held by the partition sits in exactly one slot of
its left set, of its right set or of the stash, and stays there for the rest of the
query.

The keys of a set are one word of the key RAM (256 words of 207 bits), at address
half x 128 + set, so the left half is at addresses 0 to 127 and the right half at 128
to 255. Way w of the word:

==============  =====  ==================================================
Bits            Width  Field
==============  =====  ==================================================
33w             1      valid of way w (w = 0 to 5)
33w+32:33w+1    32     key of way w
206:198         9      SECDED check bits over bits 197:0
==============  =====  ==================================================

The all-zero word is a valid codeword and a set with every way free.

Each slot has a slot number, way x 256 + half x 128 + set (0 to 1,535), so bits 10:8
of the number give the way, bit 7 the half and bits 6:0 the set. Stash entry s has slot
number 1,536 + s (1,536 to 1,539). The payload of a table slot is the word of the
payload RAM (1,536 words of 169 bits) at its slot number, and the stash keeps its
payloads in registers:

=========  =====  ===============================================
Bits       Width  Field
=========  =====  ===============================================
31:0       32     count (unsigned)
95:32      64     sum (signed)
127:96     32     min (signed)
159:128    32     max (signed)
168:160    9      SECDED check bits over bits 159:0
=========  =====  ===============================================

The payload word has no valid bit, because validity is kept in the key word. The drain
and the merge lookups name a group by its partition and slot number, and
``model/groupby_model.py`` gives the slot of every key that a completed query leaves in
the table.

Probe rule
~~~~~~~~~~

Each row of the partition, in commit order, is applied to the table as follows:

* If the row's key is in a valid way of its left set, of its right set, or in the
  stash, the row is a hit: count + 1, sum + the value sign-extended to 64 bits, min and
  max compared as signed numbers.
* Otherwise the row is a miss. If the partition's occupancy is at least its threshold,
  the row is refused with cause THRESHOLD. This check comes first.
* Otherwise let a be the number of valid ways in the left set and b the number in the
  right set. If a <= b and a < 6, the key is inserted into the left set. Otherwise, if
  b < 6, it is inserted into the right set. Within a set the key takes the
  lowest-numbered free way.
* Otherwise both sets are full. The key is inserted into the lowest free stash entry,
  or, if all four are taken, the row is refused with cause SET_FULL.
* An insert writes count 1, sum = the sign-extended value, min = max = value, and adds
  one to the occupancy.

Occupancy counts the valid ways of both halves and the stash entries in use. A refused
row is spilled. Nothing is evicted during a query, so a key is either wholly in its
partition's table or wholly spilled, and each later row of a refused key is refused
again (with the cause that holds at that row, THRESHOLD first). Ties between the two
sets go to the left set. The threshold is 0 to 1,024. The register saturates a larger
write to 1,024, and the model treats a threshold above 1,024 the same way. Threshold 0
spills every row of the partition. Since every partition admits at most 1,024 keys,
the table run never exceeds 4,096 elements, the length of a sorter run.

Statistics per partition, all reported in the registers and by the model:

====================  ======================================================================
Statistic             Definition
====================  ======================================================================
switch row            query row index of the first THRESHOLD refusal, 0xFFFF_FFFF if none
first set-full row    query row index of the first SET_FULL refusal, 0xFFFF_FFFF if none
hits                  rows that hit
inserts               rows that inserted a key, into a set or the stash
refused threshold     rows refused with cause THRESHOLD
refused set full      rows refused with cause SET_FULL
occupancy             valid ways and stash entries at the end of the query
corrected             words corrected for a single-bit error
====================  ======================================================================

For every partition, hits + inserts + refused threshold + refused set full equals the
rows of the partition, and occupancy equals inserts.

Set-full refusals below the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A key is refused below the threshold only when its left set and its right set both hold
6 keys and the stash is full. We size the stash for the case that matters, a partition
that admits 1,024 distinct keys at threshold 1,024. Its 256 sets then hold 4 keys on
average against 6 ways, a load of 2/3.

With one hash into the same 256 sets, the keys of a set would be close to
Poisson(4), and 256 E[min(X, 6)] = 974 of 1,024 keys would be kept, so about 50 would be
refused. Two choices change the tail. Let x_i be the share of left sets and y_i the
share of right sets that hold at least i keys after n keys of the partition. A key goes
to a left set of load i - 1 when its right set holds at least as many, and to a right
set of load i - 1 when its left set holds more, so for keys that behave as random under
both hashes

    dx_i / dn = (x_(i-1) - x_i) y_(i-1) / 128
    dy_i / dn = (y_(i-1) - y_i) x_i / 128

with x_0 = y_0 = 1. At n = 1,024 this gives x_6 = 2.5% and y_6 = 0.09%, because ties go
left and the right half takes only the keys whose left set is fuller. A key finds both
sets full with probability x_6 y_6, and summing over the keys gives a mean of
3.9 x 10^-4 such keys per partition. These events are rare and nearly independent, so
their number per partition is close to Poisson with mean m, and with a stash of s
entries a refusal needs s + 1 of them, with probability about m^(s+1) / (s + 1)!. For
m = 4.5 x 10^-4, the measured figure below, that is 1.0 x 10^-7 per partition with one
stash entry and about 1.5 x 10^-19 with four.

The fluid estimate and the single-hash figure are printed by the study below, which
is ``make refusal-study``. For each key family it puts 10,000 key sets of 4,096
distinct keys through the probe rule at threshold 1,024, with one row a key in
generation order, and counts SET_FULL refusals below the threshold for stash sizes 0 to
4. The script replays its first and its worst key sets through the model's own hashes
and table and fails on any difference. The families are:

* random keys,
* consecutive keys from a random base,
* keys base + i x d with d a power of two from 2^0 to 2^20, with d random from 1 to
  2^20, and with d random over 32 bits (with fewer than 21 trailing zeros, so that the
  keys are distinct),
* multiples of 1,000 from a random start,
* 64 x 64 grids of two 16-bit fields from random corners,
* 4,096 consecutive decimal dates yyyymmdd from a random day between 1900 and 2188,
* two bit fields (a << s) | b that split 12 bits into a of m bits and b of 12 - m bits,
  for every m from 1 to 11 and every shift s from 12 - m to 32 - m (231 layouts), in
  ascending and in random order, with the other key bits 0 and at a random value.

==================================  ============  ============  ============
Family                              Refusing,     Refusing,     Refusing,
                                    stash 0       stash 1       stash 4
==================================  ============  ============  ============
random                              18            0             0
consecutive                         11            0             0
power-of-two strides                62            0             0
random strides to 2^20              22            0             0
random strides over 32 bits         22            1             0
multiples of 1,000                  22            0             0
64 x 64 grids                       24            0             0
decimal dates                       8             0             0
two bit fields                      25            0             0
==================================  ============  ============  ============

(key sets of 10,000 that refuse a key). Every refusing key set of the random family
refused exactly one key, 18 of 40,000 partitions, so m = 4.5 x 10^-4 per partition
against the 3.9 x 10^-4 of the fluid estimate. One stash entry was enough in every key
set but one, and two in all of them. With no refusal in 90,000 key sets at stash 4, the
measured rate per key set is below 3.3 x 10^-5 (95% confidence), and the estimate above
puts it near 6 x 10^-19 for a query's four partitions.

The study also gives the busiest partition's share of a key set, because a partition
that gets more than 42% of the rows holds the link back. For every family of 4,096 keys
it is 25.8% to 25.9% on average and at most 28.3%, as for random keys (at most 27.8%). Small key
sets of the form (id << s) | type, with 64 or 256 keys of 1, 4 or 16 types and s from 4
to 24, behave as random key sets of the same size:

=========  ==================  ==================  ==================
Keys       Random keys,        (id << s) | type,   (id << s) | type,
           above 42%           ids from 0, most    random first id,
                                                   above 42%
=========  ==================  ==================  ==================
64         0.78%               42.2%               0.71% to 0.78%
256        0%                  33.2%               0%
=========  ==================  ==================  ==================

One of the 63 settings with 64 keys and ids from 0 (64 ids of one type at s = 12) puts
27 keys, 42.2%, in one partition. Keys (id << 8) | type with ids 0 to 63 and types 0 to
3 put 27.7% in the busiest partition, and 64 ids of one type at s = 8 put 39.1% there.
The figures of every setting are in the study's output.

Probe-update pipeline
~~~~~~~~~~~~~~~~~~~~~

A partition takes a row at most every second engine cycle. The key RAM has one read
port, so a row reads its left set and its right set in two successive cycles. A row
that leaves the row FIFO in cycle c passes these stages:

=====  =====  ==========================================================================
Cycle  Stage  Work
=====  =====  ==========================================================================
c      R0     key RAM read of the left set (address ``left_set``)
c+1    R1     key RAM read of the right set (address 128 + ``right_set``), syndrome of
              the left word
c+2    R2     syndrome of the right word, correction of the left word
c+3    R3     correction of the right word, key-word forwarding for both sets, compare
              of the row key with the 12 ways, compare with the 4 stash entries
c+4    D      hit, insert or refusal, set choice and free way, stash and occupancy
              update, key-word history loaded, payload RAM read of the hit slot
c+5    P1     key RAM write of the left word, payload syndrome, refused row into the
              spill FIFO, statistics
c+6    P2     key RAM write of the right word, payload correction, operand select,
              update into the result register
c+7    P3     payload encode and RAM write, or stash payload register for a stash slot
=====  =====  ==========================================================================

One syndrome unit and one correction unit serve both key words, one cycle apart. R3
has a forwarding select and six 32-bit compares for each set. The decision in D works
on registered match and valid vectors only. A new row may leave the row FIFO only if
no row did so in the cycle before.

Key-word forwarding. At D, a row that writes a key word, because it inserts into that
set or because it used a corrected RAM word, pushes the whole new word and its address
into a two-entry history of its half. The RAM write follows at P1 (left) or P2 (right).
A word that a row reads in cycle c is stale if a row ahead writes the same address in
cycle c or later. A row ahead writes its left word in its own cycle c+5 and its right
word in c+6, so only rows that left the FIFO at most five cycles earlier can do this.
Rows are at least two cycles apart, so these are at most two rows, and their decisions
(at c+2 at the latest) are in the history by R3. R3 therefore takes the newest history
entry of the same half and address, and otherwise the corrected RAM word. An entry that
is older than five cycles holds the same word as the RAM, so it may be selected as
well. When the history supplies the word, the RAM word and its check flags are ignored.
This also covers a read that met a write of the same address in the same cycle, which
returns an undefined word. The stash is held in registers that D updates, so the
compare in R3 always sees every earlier decision.

Payload forwarding. A row reads the payload RAM at D and writes it at P3, so only the
row right ahead (two or three cycles earlier) can write a slot in or after the cycle of
the read. The result register keeps the last payload written, with its slot number,
until the next hit or insert replaces it. P2 takes the result register when its slot
number equals the row's, otherwise the stash payload register for a stash slot, and
otherwise the corrected RAM word. An insert starts from count 0, sum 0, min 0x7FFF_FFFF
and max 0x8000_0000 and does not use the RAM read.

Stall. The spill FIFO (512 rows) is pushed at P1. While it is full every stage holds,
the history and the result register included, and neither RAM is read or written. The
RAM read registers keep their words, so every distance in cycles between two rows is
the same after the stall as before.

Write-back. The left or right key word is written when the row inserts into that set
or when the row used the RAM word and the decoder corrected it. The word written is the
word the row used, with the insert. A payload is written on every hit and insert, so a
corrected payload is repaired by its own update. A word taken from forwarding is never
corrected, counted or written back, so a stale RAM word can never overwrite a newer
one.

Lookups and drain use the same read ports and the same syndrome and correction stages.
A lookup in cycle t reads the key word at address ``lookup_slot[7:0]`` and the payload
word at ``lookup_slot`` in t, and its record and error flag are registered at the end
of t+2, so ``LOOKUP_LATENCY`` is 3. A stash slot (1,536 to 1,539) is answered from the
registers. A lookup takes the read ports ahead of the drain and of a new row. The drain
starts after the end-of-query marker has left the spill FIFO and lookups come from the
merge after every drain has finished, so neither meets a row in the pipeline. A
simulation assertion in the partition flags a lookup that arrives while a row or the
drain is in flight. The drain reads the
256 key words in address order, offers the valid ways of each in way order, and then
the valid stash entries.

The longest paths are the right word in R3 (syndrome register, correction, a 3-to-1
forwarding select and a 32-bit compare) and the payload in P2 (correction, a 3-to-1
select and a 64-bit add), each within one cycle of 15 ns (66.7 MHz, a third above the
engine clock). Out of context the unit routed at 82.0 and 85.2 MHz on two seeds, ending
in P2 and in P1 (the partition timing run, run E).

Table SECDED
~~~~~~~~~~~~

Both SECDED codes are Hsiao codes, fixed by the data width alone. With r check bits,
the data bits take as their columns the r-bit values of odd weight 3 or more, all the
values of weight 3 in ascending numeric order first, then those of weight 5, and so
on. Check bit c is the XOR of the data bits whose column has bit c set, and the
codeword is {check, data}. A zero syndrome is a good word, a syndrome equal to a data
column or of weight 1 is a single-bit error in that bit, and any other syndrome is
uncorrectable. The table has two codes with r = 9, and the SRAM row has 64 data bits
and r = 8 (SECDED(72,64)).

The key word, one for each set at key RAM address half x 128 + set:

=========  =====  ===============================================
Bits       Width  Field
=========  =====  ===============================================
33w        1      valid of way w (w = 0 to 5)
33w+32:    32     key of way w
33w+1
197:0             data bits
206:198    9      SECDED check bits over bits 197:0
=========  =====  ===============================================

The payload word, one for each slot at payload RAM address way x 256 + key RAM
address:

=========  =====  ===============================================
Bits       Width  Field
=========  =====  ===============================================
31:0       32     count (unsigned)
95:32      64     sum (signed)
127:96     32     min (signed)
159:128    32     max (signed)
168:160    9      SECDED check bits over bits 159:0
=========  =====  ===============================================

The all-zero key word is a valid codeword and an empty set. A payload word has no valid
bit, and its content is defined only for a slot that is valid in its key word.

Every word that a row, the drain or a lookup uses from the RAM is decoded:

* A single-bit error is corrected and the corrected word is used. A corrected key word
  that a row used is written back as the row used it, with the row's insert if any, and
  the payload of a hit is written back with its update, so both are repaired. A word
  taken from forwarding is never corrected, counted or written back. CORRECTED of the
  partition counts corrected words that a row, the drain or a lookup used, not distinct
  words. The drain and lookups do not write back.
* A double-bit error in either key word of a row, in the payload of a hit, in a
  drained key word or in a looked-up key or payload word aborts the query with
  TABLE_UNCORRECTABLE. A row cannot tell whether its key is in a word it cannot decode.

Sweep
~~~~~

The key RAM is swept, every key word written with the all-zero word in 256 cycles,
after every engine reset and after every query, completed or aborted, before
``STATUS.ready`` is set. The sweep also clears the stash, the key-word history and the
result register. The payload RAM is not swept, because a slot's payload is written by
its insert before any row, drain or lookup reads it. Table RAMs keep their contents
through a reset and ASIC macros power up random, so no query may start on a table that
was not swept. The behavioural RAM models start with random contents so that
simulation shows a missing sweep.

Spill path
----------

Run generator
~~~~~~~~~~~~~

The run generator takes up to two rows per engine cycle from the four spill streams,
in an order between partitions that the implementation chooses, and sorts them by key
in runs of 4,096 rows. Each partition offers at most one row every two cycles, so four
spilling partitions are taken at their full rate. Run r is written to SRAM rows
r x 4,096 to r x 4,096 + length - 1 in ascending key order, and only the last run can
be short. Equal keys may leave in any order. The run count is 0 to 256, and the
1,048,577th spilled row aborts the query with SPILL_FULL. Because the order between
partitions is free, neither the model nor a test predicts the SRAM address of a given
row, only the number of rows spilled and the runs, ceil(rows spilled / 4,096). The
last run is closed when all four end-of-query markers are held.

Rows go to the SRAM controller two at a time, in SRAM row order:

==============  ====  ==================================================================
Port            Dir   Meaning
==============  ====  ==================================================================
write_valid     out   a write is offered
write_ready     in    the write is taken when both are high
write_address   out   SRAM row of ``write_rows[0]``, even whenever ``write_pair`` is set
write_pair      out   ``write_rows[1]`` goes to ``write_address + 1``
write_rows[2]   out   ``row_t``
==============  ====  ==================================================================

A single row (``write_pair`` clear) is sent only as the last write of a query whose
spilled row count is odd.

After the last run is closed the run generator takes the four drain streams, one
element per cycle, each an element (partition, slot, key) for every valid slot, sorts
them into the table run of at most 4,096 elements and holds it until the merge reads
it, one element per cycle. It has no other work in the merge phase.

The sorter is a chain of merge stages that each take and give one pair of elements per
cycle. A compare-and-swap register makes each arriving pair a sorted sequence of two,
and eleven stages double the sequences to 4,096. A stage keeps each of its two input
sequences, A and B, in an even bank and an odd bank by position, and compares the even
head of A with the odd head of B and the odd head of A with the even head of B. Every
cycle that advances takes exactly two elements, one or two from each side, so the sum
of the positions taken from A and B stays even and these two compares are always
a(i) against b(j + 1) and a(i + 1) against b(j). That is the half-cleaner of a bitonic
merge of the next two elements of each side, so the two winners are the two smallest
elements left. They are put in order in the next cycle. Keys alone are compared and a
tie goes to the element that entered first, so every merge is stable. A bank head past
the end of its sequence counts as the largest key. A stage waits while either compare
lacks an operand that has not yet arrived.

Every stage works on whole pairs of sequences, so a short run is padded to 4,096
elements with pad elements that sort after every row and are dropped at the output.
Only the last spill run and the table run can be short, and each costs up to 2,048
extra cycles (41 us) at the end of the query. A pad has the largest key, enters behind
every row of its run and every merge is stable, so the pads of a run leave behind all
of its rows and are told apart by position. Elements carry the 64-bit row, or the key
with the partition and slot for the table run.

The stages hold two runs between them. The last stage keeps 2 x 2,048 elements, which
is the whole table run while the merge has not yet pulled it, and the stages before it
keep about as many again. Stages with input sequences of 2 to 16 elements keep their
banks in 16-row LUT RAM. A stage of sequences of L = 32 to 2,048 elements keeps a
region of L/2 pairs per side in block RAM and moves pairs into such banks through the
one read port, which serves the side whose banks hold fewer pairs. The regions take
43 EBRs.

SRAM controller
~~~~~~~~~~~~~~~

The SRAM is a 2M x 36 NoBL pipelined part at 150 MHz. A spilled row is a 72-bit
codeword, data in bits 63:0 (the row, key in 31:0 and value in 63:32) and the
SECDED(72,64) check bits of section "Table SECDED" in 71:64, written as two beats (bits
35:0 at beat address 2 x row, bits 71:36 at 2 x row + 1). The capacity is 2M x 36 / 72
= 1,048,576 rows = 256 runs of 4,096. The clock is forwarded to the SRAM inverted,
which gives about 3 ns of setup and hold for writes and about 2 ns either side for
reads at one extra cycle of read latency, and a register stage near the banks adds a
cycle each way. The core boundary timing (write data two cycles behind its address,
read beat sampled on the eighth edge) is given in the Unit interfaces note, section
"Core boundary". Writes happen in ingest, reads in merge, so the bus turns around once
per query.

Both ports carry up to two rows per engine cycle, because a row takes two beats and
the bus at 150 MHz moves 1.5 rows per 50 MHz cycle:

* The write port takes one row, or a pair of rows for two consecutive addresses
  (``write_pair``, ``write_rows[0]`` at ``write_address``).
* A read request asks for 1 to 8 consecutive rows and carries a tag. Its rows return
  in order, two per engine cycle from its first row, so a cycle carries either one row
  (``read_valid`` = 2'b01) or two rows of the same request (2'b11, ``read_rows[0]``
  first), and an odd last row comes alone. Requests are answered in the order they
  were accepted. The read port never waits, so the merge must take every row.

The SRAM side issues a beat on every cycle of a stream in one direction. Its unit
testbench (``tb/unit/sram/run``) measured 1.000 beats a cycle for 2,048 rows written in
pairs and for 2,048 rows read in blocks of 8 and of 2 rows, 75.5 and 74.5 M rows/s,
against 59.1 M rows/s for ingest at link rate. A lone block's first row reaches the
engine side 9 engine cycles after its request was accepted.

A single-bit error in a read row is corrected and counted in SRAM_CORRECTED. Rows are
read once, so there is no write-back. A double-bit error in either row of a cycle
aborts the query with SRAM_UNCORRECTABLE. Only rows written by the query are read, so
an error injected at a row address A aborts the query only when A < rows spilled.

On an abort, and on a reset of the engine domain alone, the SRAM side first completes
the bus cycles it has issued and waits out the read latency, so no read data of an
aborted query reaches the next one. A reset of the sram domain ends them at once, so a
write whose address has left the core may get no data beat. That row belongs to the
aborted query and is never read.

Merge and combiner
------------------

The merge unit has 256 leaves, one per run. Each leaf buffers 16 rows of its run, and
the buffers of all leaves are four banks (by leaf number mod 4), each split into even
and odd slots of 512 x 65 bits, 16 EBRs in all. A leaf is refilled in blocks of 2 rows.
At the start the fetch unit requests blocks 0 to 7 of every run, and each block that
the tree frees asks for the block 8 ahead in its run, with up to 16 blocks
outstanding. Two rows that arrive in one cycle go to the even and odd slots of the
same leaf.

The tree is 4-ary with four levels and one node processor per level. Levels 1 and 2
keep two elements per node and level 3 four, in register files. The leaf level reads
the head row of each of the four leaves of a node and the row behind it, registers
them before its compare, and can serve the same node in every cycle. Its state update
is forwarded to the next operation's buffer read, and an operation that follows one
on the same node takes the row behind for the leaf that the earlier operation
consumed. The tree output and the table run meet at the root, where a tie takes the
table record first, and each table element reads its slot through the partition's
lookup port, one lookup at a time.

A key-ordered spill gives the hardest refill: each run is consumed whole, one row a
cycle, before the next. From the cycle in which the leaf level frees a block to the
cycle in which it takes the first row of the refill, 14 engine cycles pass (9 in the
SRAM controller and 5 in the merge), and the leaf's other 16 - B rows, B being the
block length, must last that long. Blocks of 2 rows leave 14 rows, blocks of 8 only
8. The merge unit testbenches (``tb/unit/merge/run``, seed 1) measured these rates,
the first group with the SRAM controller and a NoBL SRAM model in front of the unit,
the second with a stand-in for the controller that has its measured latency and its
rate of three rows in two cycles:

=======================================================  ==============
Query                                                    Rows a cycle
=======================================================  ==============
64 runs of 4,096, key-ordered, SRAM controller           0.996
64 runs of 4,096, random keys, SRAM controller           0.996
256 runs of 4,096, random keys                           0.997
256 runs, random keys, table run of 4,096                0.974
16 runs of 4,096, random keys                            0.994
256 runs of 4,096, key-ordered                           0.997
256 runs, key-ordered, table run of 4,096                0.974
64 runs of 4,096, key-ordered, twice the SRAM latency    0.639
=======================================================  ==============

With blocks of 8 rows the same testbench measured 0.726 rows a cycle on the
key-ordered query, and with blocks of 4 rows 0.887. The table run costs about 2.5%
because its lookups are not overlapped (six cycles each), which shows when table and
spilled keys interleave. Key-ordered merging needs the short refill time, so it will
lose rate if the full device adds latency between the controller and the merge.

The combiner folds equal keys into one record:

* count is the sum of the counts (1 per spilled row),
* sum is the 64-bit two's complement sum of the sums,
* min and max are the signed minimum and maximum.

A table key's record is its slot, and a spilled key's record combines every spilled row
of that key. Records leave in ascending unsigned key order, one per distinct key of the
query.

HAVING filter
~~~~~~~~~~~~~

The host can set one condition that every group must meet to be sent: a field of the
group, an operator and a signed 64-bit constant, in ``HAVING_CONTROL``,
``HAVING_VALUE_LOW`` and ``HAVING_VALUE_HIGH`` (Interface note, section "Register
map"). The field is COUNT or SUM, and the operator one of >=, >, <=, <, = and <>. COUNT
is extended with zeros to 64 bits and SUM is taken as it is, and the comparison is
signed over 64 bits, so COUNT >= c holds for every negative c. The order is that of the
signed integers, exact at both ends of the range: the compare must not take the sign of
a 64-bit difference, which wraps when the constant is near -2^63 or 2^63 - 1. With the
filter off, which is the reset value, every group is sent. An engine reset returns the
settings to that value and a usb reset leaves them, so the end-of-query frame repeats
the settings that the query ran with.

The filter judges the complete group, after the combiner has folded the table slot
and every spilled row of its key, and a group that fails is dropped and counted in
``GROUPS_FILTERED``. The filter sits in front of the egress record coder, so key
differences, batch boundaries and every batch byte follow the sequence of the groups
that pass. A query whose groups all fail sends no record batch, only its end-of-query
frame. The settings can be written only while no query is active, so they hold for a
whole query, and they stay set for the queries after it until the host changes them.
A dropped group leaves the combiner in the cycle in which it would have been sent and
never occupies the output register, so the filter adds no cycle to the merge. The end of the records is signalled apart from them, once
the last group has been judged, so a dropped last group still closes the open batch and
is counted before the end-of-query frame is built.

A group is judged only when it is complete. The rows of one spilled key can lie in
several runs, which the merge brings together, so a partial sum or count is never
compared.

Group record and end-of-query frame
-----------------------------------

A group record carries five values: key (unsigned 32), count (unsigned 32), sum (signed
64), min and max (signed 32). On the egress link it is sent in the compact form given in
the Interface note, section "Egress batches and group records": a header byte, the key as the difference
from the previous key of the same batch, a count field only for counts of 4 or more,
and only as many value bytes as the count class needs. A record takes 6 to 25 bytes. A
batch holds whole records and at most 1,024 payload bytes, and the transmitter closes a
batch only when the next record would not fit or the query has no more records, so the
batch boundaries and every payload byte follow from the record sequence alone.
``model/groupby_model.py`` gives each batch's payload bytes and record count, and
decodes a payload back into records.

The end-of-query frame is an egress batch with flag EOQ and byte count 48, whose
payload is the status block, little-endian:

=====  ==============================================================================
Bytes  Field
=====  ==============================================================================
0      status code (0 when the query completed)
1      HAVING settings of the query, bits 4:0 as ``HAVING_CONTROL``
2-3    reserved, 0
4-7    rows committed
8-11   records sent
12-15  rows spilled
16-17  runs
18-19  reserved, 0
20-35  switch rows of partitions 0 to 3, four bytes each, 0xFFFF_FFFF for none
36-39  groups filtered by the HAVING filter
40-47  HAVING constant of the query
=====  ==============================================================================

For a completed query, records sent is the number of records of the query that passed
the HAVING filter, and records sent plus groups filtered is its number of groups. After an
abort it is the number of records in the batches that were acknowledged before the
frame was built. The far end then holds at least that many records, and the records it
holds are a prefix of the exact output (possibly empty). Because batch boundaries
follow from the record sequence, the batches sent before an abort in the merge are the
first batches of the completed query's batch sequence, and after k acknowledged
batches records sent is the number of records in the first k of them. An ACK that is
still on the return pair when the frame is built is not counted.

Link framing
------------

Both links use standard 8b/10b with running disparity, bit ``a`` first on the wire. A
lane word of 4 bits carries bit 0 first. A column is one symbol on every lane, byte i
on lane i. The control characters are:

=========  =====  =========================================
Character  Byte   Use
=========  =====  =========================================
K28.5      0xBC   comma, idle column, start of a message
K27.7      0xFB   start column, on every lane
K29.7      0xFD   end column, on every lane
=========  =====  =========================================

A batch is a start column, the header, the payload, an end column and the trailer.

==============  =========================  =========================
Part            Ingress (8 lanes)          Egress (4 lanes)
==============  =========================  =========================
start           1 column                   1 column
header          1 column                   2 columns, bytes 0-3 then
                                           4-7
payload         1 column per row           1 column per 4 bytes
end             1 column                   1 column
trailer         1 column                   2 columns
batch size      0 to 256 rows              1 to 1,024 bytes
full batch      260 columns                262 columns
==============  =========================  =========================

A row is the little-endian 64-bit word {value, key}: lanes 0 to 3 carry the key bytes
and lanes 4 to 7 the value bytes, least significant byte first. An egress payload is a
byte stream of group records, byte i on lane i mod 4 of payload column i div 4, with
the last column filled up with 0x00. A batch holds whole records, at most 1,024 bytes,
and is closed when the next record would not fit and after the last record of the
query (Interface note, section "Egress batches and group records"). Batch header and
trailer (byte 0 on lane 0):

=====  =================================  =====  ===========================
Byte   Header field                       Byte   Trailer field
=====  =================================  =====  ===========================
0-1    sequence number, little-endian     0-1    count, little-endian
2      query identifier                   2-5    CRC-32, little-endian
3      flags                              6-7    reserved, 0
4-5    count, little-endian (ingress
       rows, egress payload bytes)
6      epoch
7      reserved, 0
=====  =================================  =====  ===========================

Flags: bit 0 LAST (ingress, last batch of the query), bit 1 EOQ (egress end-of-query
frame), bit 2 RESTART (egress, first batch of a new epoch). Other bits are sent as 0
and ignored. An egress batch carries the query identifier of its query.

The CRC-32 is the IEEE 802.3 CRC (polynomial 0x04C1_1DB7 reflected, initial value and
final XOR 0xFFFF_FFFF, the zlib ``crc32``) over the 8 header bytes and then the
payload bytes in wire order, column by column and lane 0 first, egress padding
included. Its check value over
the ASCII string "123456789" is 0xCBF4_3926.

Return-pair messages
~~~~~~~~~~~~~~~~~~~~

Each direction has a return pair at 150 Mb/s, one bit per word-clock cycle, 8b/10b
coded. A message is five symbols (50 bits, 333 ns): K28.5, the type byte, sequence
bits 15:8, sequence bits 7:0, and a CRC-8 over the type and the two sequence bytes.
Messages follow each other without gaps. The CRC-8 has polynomial 0x07, initial value
0, no reflection and no final XOR (check value 0xF4 over "123456789"). A message that
fails its CRC or its 8b/10b decode is dropped.

=====  ==================================================================================
Bits   Type byte
=====  ==================================================================================
7      XOFF level
6:4    low three bits of the sender's epoch
3:0    kind: 0 STATUS (seq = next expected), 1 ACK (every batch up to seq is committed),
       2 NAK (seq = expected), 3 RESTART (seq = {0x00, new epoch})
=====  ==================================================================================

For example, ACK of sequence 5 in epoch 1 with XOFF = 0 is the type byte 0x11,
sequence bytes 0x00 0x05 and CRC-8 0xD2.

Exactly-once delivery
---------------------

Sequence numbers are 16 bits and wrap. Each query's batches start at sequence 0 in a
new epoch (8 bits, wrapping), in both directions.

Ingress receiver (ours):

* On ARM it increments its epoch (the counter is on the rx clock, reset only by the
  board reset) and sets expected = 0. It then sends RESTART(epoch) in every message
  slot until it has received a batch of that epoch with a good CRC and trailer. While a
  delay training runs it sends STATUS with XOFF = 1 in place of RESTART.
* It commits a batch only when its CRC and trailer check, it is well formed, its epoch
  is the current one, its sequence number is the expected one, the query is armed, no
  LAST batch has been committed, and the batch buffer has room for its rows and a marker
  (free entries above its count). Commit increments expected. From the first commit on,
  every message slot that carries nothing else is ACK(expected - 1), and before it
  STATUS(expected).
* A batch that fails its CRC or is malformed (a column other than data inside it, a
  missing trailer) is answered with NAK(expected) while armed, whatever its epoch. So is
  a batch with a good CRC whose trailer count differs from its header count or whose
  reserved trailer bytes are not 0, because the CRC covers only the header and payload
  and a line error in those trailer bytes cannot be told from a board fault. None of
  these batches is committed, and each one that arrives while armed is counted in
  ``RX_CRC_ERRORS``. A batch with a good CRC and trailer of another epoch, or any batch
  while not armed, is dropped without answer. A duplicate (current epoch, sequence
  behind expected) is dropped and covered by the standing ACK(expected - 1). A gap, or a
  batch that finds no room, is answered with NAK(expected). A NAK is held pending until
  its message slot, so failures before that slot give one NAK, and a lost NAK is
  recovered by the sender's timeout.
* A batch with a good CRC and trailer in the current epoch aborts the query with
  RX_PROTOCOL, whatever its sequence number, when its header count exceeds 256, its
  header count and payload rows differ, its query identifier differs from the armed
  one, its reserved header byte is not 0, or it carries the expected sequence number
  after the LAST batch was committed.
* While the rx domain is in reset the return pair sends no valid symbols, and while
  the receiver is not armed or a delay training runs it sends STATUS with XOFF = 1, so
  the far end loses sync on a reset and gets no credit while unarmed or training.

Traffic board sender (far end, in the testbench): it keeps at most 4 batches
unacknowledged. It honours RESTART(E) when E differs from its epoch or its epoch is
invalid: it discards every unacknowledged batch and sends the armed query from
sequence 0 in epoch E. It invalidates its epoch when it loses sync on the return pair.
It goes back to the NAKed batch, or to the oldest unacknowledged one after the timeout.

Egress sender (ours):

* Every query's output starts a new epoch whose first batch has sequence 0 and flag
  RESTART. The epoch counter is in the tx domain and is cleared only by the board
  reset, never by a reset of the tx domain alone, so a batch of an aborted query still
  at the far end is never taken for one of the next query's epoch. After the board
  reset the sender opens no epoch until it has taken a return message with a good CRC,
  whatever its kind, and it loads the counter with that message's epoch bits (bits 6:4
  of the type byte, upper bits 0). Its first epoch then differs from the far end's in
  the low three bits. A query with no records sends only the end-of-query frame,
  flagged RESTART and EOQ.
* It holds every unacknowledged batch, up to 8 batches, and replays from a NAKed batch
  that it holds (a NAK acknowledges nothing). A NAK of a batch behind the oldest held
  one, or more than one past the last batch sent, aborts the query with TX_PROTOCOL,
  and a NAK of the batch right after the last one sent is ignored. An ACK of a batch
  not yet sent or no longer held, and every message whose epoch bits differ from its
  own, are ignored. Messages are ignored also while no epoch is open, so the first
  batch of an epoch is sent whatever XOFF the far end showed before.
* On an abort it discards every unacknowledged batch, finishes the batch on the lanes
  and sends the end-of-query frame as the RESTART batch (sequence 0) of a new epoch, so
  no gap is left for the receiver to NAK.
* During a tx reset the lanes send no commas, so the far-end receiver loses sync.

Egress receiver (far end, in the testbench): it accepts a RESTART batch with sequence 0
whose epoch differs from its own, or any RESTART batch while it has no epoch after its
own reset, and then expects sequence 1. A RESTART batch of its current epoch is a
duplicate. It keeps its epoch and expected sequence number through a loss of lane
sync, so the batches lost meanwhile are NAKed or replayed after the timeout. The last
end-of-query frame it receives gives the query's outcome.

Timeout: a sender replays from the oldest unacknowledged batch when no ACK has advanced
for 2^14 word-clock cycles (109 us) while a sent batch is unacknowledged. The egress
timer also runs while XOFF holds the sender. This is more than ten round trips of a
full egress batch (4.37 us to send, 1.9 us for the acknowledgement, below).

Window: the egress replay buffer is 1,024 words of 64 bits in the unit's 4 block RAMs,
cut into 8 slots of 128 words. A slot holds one batch of up to 1,024 payload bytes,
packed 8 bytes to a word, byte 0 in bits 7:0. Batch indices count modulo 16 on both
sides of the crossing, and batch j uses slot j mod 8. When an acknowledgement frees
the slot of the batch that the framer is sending, the slot is handed back to the engine
side only once the framer has finished that batch, so every sending of a batch carries
the bytes of its first sending. The slots are sized so that the link never waits for an
acknowledgement at full rate:

* a full batch is 262 columns of 16.67 ns, 4.37 us,
* from its last column to the freed slot on the engine side: the column queue and
  encoder, 7 columns (0.12 us), the wire and the far end, 1 us (assumed), a wait of up
  to one message for the ACK's slot and the message itself, 0.67 us, the return pair
  decode and the window registers, 10 ``clk_tx_word`` cycles (0.07 us), and the freed
  count's crossing, 5 engine cycles (0.1 us), 1.9 us in all,
* to send batch j + 1 right behind batch j, batch j + 1 must be closed when batch j
  ends, so its slot must be free when batch j starts, because the coder needs up to a
  batch time to fill it at the link rate,
* that slot was last used by batch j + 1 - 8, whose acknowledgement must therefore
  arrive within 6 batch times (26.2 us) of its last column.

The 1.9 us round trip needs 4 slots (one unacknowledged, one sending, one closed and
one filling). Eight slots fill the 4 block RAMs and keep the link at full rate while
the far end takes up to 26 us to acknowledge, or while up to four batches are replayed.

Backpressure
------------

XOFF is a level repeated in every message, so a lost message is corrected by the next
one. A sender that sees XOFF = 1 finishes the batch it has started and then starts no
new one until XOFF = 0.

The ingress batch buffer holds 1,024 entries, rows and end-of-query markers. The
receiver raises XOFF while fewer than 384 entries are free (``XOFF_FREE``), counting
the rows of the batch being received as used. After the free space falls below 384,
rows keep arriving until the far end has seen XOFF and reacted, and then the batch
already started is finished. With the engine taking no entry meanwhile:

* the write pointer, the free count and the XOFF level are registered, 3 rx cycles,
* the level waits up to one message for its slot, since the fields are latched in the
  last bit time of each message, 50 cycles,
* the message leaves 31 bit times behind its fields (the staged encoder) and is
  checked at the far end after its 50 bits, 81 cycles,
* so the far end holds the message 134 rx cycles (0.89 us) after the free space fell,
* the wire and the far end react within 1 us (assumed),
* inside a batch a row arrives every column, 16.67 ns,
* the batch started last brings up to 256 rows and a LAST batch one marker, and the
  free count may be one entry stale.

The threshold must cover 256 + 1 + 1 = 258 entries for the last batch, its marker and
the stale entry, plus ceil(1.89 us / 16.67 ns) = 114 rows of arrivals, which is 372
entries. 384 leaves 12 entries of margin. A batch that finds no room anyway is not
lost: it is answered with NAK(expected) and sent again, which costs link time only.
XOFF is also held during the sweep, in idle
and during an abort.

On egress our sender stops starting batches within 16 ``clk_tx_word`` cycles of the end
of a message with XOFF = 1 and then finishes its batch, at most 262 columns (4.37 us).
The far-end receiver must therefore raise XOFF with at least 1,024 payload bytes plus
its own reaction time of room left (assumed, the traffic board's buffer is not known).

Link supervision
~~~~~~~~~~~~~~~~

A lane leaves hunting when its gearbox aligns on a comma, and is in sync after four
more commas (K28.1, K28.5 or K28.7) at that alignment with no code or disparity error
between them. Data symbols may come between the commas. In sync, every code, disparity
or misplaced-comma error adds 1 to an error score, every run of 64 good symbols takes
1 off it, and a score of 4 drops sync. The decoder's running disparity follows the
received symbol as IEEE 802.3 clause 36 sets it, the balanced sub-blocks 000111 and
0011 ending positive and 111000 and 1100 negative as well as the unbalanced ones, so
one line error adds one or two to a lane's score.

The lanes are deskewed on the start column in queues of 8 symbols per lane, which
absorb a skew of 4 symbol times. A queue that fills while the deskew hunts restarts the
hunt, and no lock is taken in a cycle in which a queue fills. The rx link is up while
every lane is in sync and the deskew is locked. The lock drops on a queue overflow, on a
lane out of sync, and on two delimiter columns in a row that each carry K27.7, or K29.7,
on five or more of the eight lanes but not on all of them, because a slipped lane
misses every delimiter after it. One such column alone is taken as a line error, and
its batch is lost and sent again. A column that carries K27.7 or K29.7 on some lanes,
but neither on more than four, is a column other than data: inside a batch it makes the
batch malformed (NAK), and between batches it is ignored. The lanes count as out of sync for the deskew while a
delay training runs and after a training that failed a lane. The loss of the rx link
while armed aborts the query with RX_LINK_LOST.

The forwarded clock is watched from the engine domain, as given in the Clock and reset
plan: a divider bit that changes every 8 ``clk_rx_word`` cycles is synchronized, and 33
engine cycles without a change mark the clock as lost. Clock loss holds the rx domain
in reset and aborts a query with RX_CLOCK_LOST, unless ``rx_pll_locked`` has fallen
first, which ends it with DOMAIN_RESET (section "Link waits"). The flag clears after 8
more changes.

The egress return pair is sampled in four phases, and each phase aligns on K28.5 by
itself with the same rules as a lane, except that it leaves hunting on its first
decoded K28.5, is in sync after three more, and a run of 8 good symbols takes a point
off its score. The core uses a phase away from the data edge. It keeps the selected
phase while that phase is in sync, and moves it to the middle of the bit, between two
messages, once the drifting edge comes next to it. Only a selected phase that has lost
sync is replaced at once, by the first clean phase of the middle, opposite, next and
previous ones. A line error takes every phase out of its clean state at the same time,
and a selection that moved on it would drop the message in progress. The egress
link is up while the selected phase is in sync. Its loss while an epoch is open aborts
a running query with TX_LINK_LOST.

Ingress delay training
----------------------

Each ingress lane passes a delay line in its input cell before the 1:4 gearing, so its
sampling point can be moved against the forwarded clock whatever the board's skew. The
core drives each lane's delay code on ``rx_lane_delay``: codes 0 (least delay) to 127,
one tap of the delay line each, nominally 25 ps (an assumed figure, see the I/O timing
budget). A bit at 600 Mb/s is 1,667 ps, about 67 codes, so the codes span about 1.9
bits. The pad reaches a new code within 256 ``clk_rx_word`` cycles, and a step of S codes
within 2 S + 8 cycles. The codes are 0 while the rx domain is in reset.

A training runs after every release of the rx domain reset (power-up, rx PLL lock,
``DOMAIN_RESET`` bit 1 and the return of the forwarded clock), and when the host writes
``RX_TRAINING_CONTROL`` while no query is active. A request during a training starts it
again from code 0. The training:

1. drives code 0 on every lane and waits 352 cycles, a move over the whole line and 96
   cycles for the lanes to realign,
2. judges every lane at 32 points, codes 0, 4, 8, ..., 124, over a window of 480 cycles
   (192 symbols) per point, stepping all lanes together by 4 codes and waiting 96
   cycles between points (16 for the step, the rest for a lane that lost its alignment
   to lose sync and realign on commas),
3. sets every lane to the centre of its longest run of passing points, and
4. ends 352 cycles later, once the lines have reached those codes and the lanes have
   realigned.

A lane passes a point when it stays in sync (section "Link supervision") for the whole
window and shows no code, disparity or misplaced-comma error in it. A lane that was
hunting or checking at the start of the window fails that point.

The centre of a run whose first and last passing points are the codes F and L is
(F + L) / 2, an even code because both are multiples of 4. Of two runs of equal length
the lower one is taken. A lane with no passing point is marked failed and set to code
64. The deskew then sees every lane out of sync, so the rx link cannot come up until a
later training passes every lane.

A training takes 1 + 352 + 32 x 480 + 31 x 96 + 1 + 352 = 19,042 ``clk_rx_word``
cycles (127 us), within the bound of 20,000 cycles (133 us).

While a training runs the rx link is down (``LINK_STATUS.rx link up`` = 0, and the
deskew sees every lane out of sync), and every message on the ingress return pair
whose fields are latched meanwhile carries XOFF = 1 and is never RESTART. The far end therefore starts no batch and sends
idle K28.5 columns, on which the lanes are judged and realign. An ARM taken meanwhile
arms the receiver, whose first RESTART leaves after the training. A batch that the far
end had started before the training is finished by it, and its columns carry no comma,
so a lane that lost its alignment then fails the points until the batch ends (at most
one full batch, 650 cycles, about one point).

The results (the code in use, the first and last passing codes of the run and whether
the lane passed) change only when a training sets its centres. They cross to the
engine domain as held data behind the synchronized ``done`` level: the engine copies
them in every cycle in which it sees ``done``, and the rx side keeps them unchanged from
before ``done`` rises until 18,688 cycles after it falls. Only the board reset clears
them, so an rx reset that ends ``done`` leaves them unchanged while the engine may still
be copying them. The registers are listed in the Interface note, section "Register
map".

Aborts
------

============================  ====  =========================================================
Cause                         Code  Detected by
============================  ====  =========================================================
host abort                    1     ``CONTROL.ABORT`` while a query is active
rx link lost                  2     lane alignment or deskew lost while armed
rx clock lost                 3     forwarded clock watchdog
spill full                    4     1,048,577th spilled row at the run generator
SRAM uncorrectable            5     double-bit error in a row read in the merge
table uncorrectable           6     double-bit error in a slot (probe, drain or lookup)
row limit                     7     row with index 2^32 - 1
rx protocol                   8     see Exactly-once delivery
tx protocol                   9     NAK for a batch no longer held
tx link lost                  10    egress return pair out of sync during a query
domain reset                  11    reset of the rx, tx or sram domain during a query
rx link wait                  12    rx link not up ``LINK_WAIT`` cycles after the ARM
tx link wait                  13    a sent batch unacknowledged for ``LINK_WAIT`` cycles
============================  ====  =========================================================

The first cause seen ends the query, and causes after the first are ignored until the
query has ended. When several are seen in one engine cycle, the first in this order is
recorded: HOST_ABORT, RX_CLOCK_LOST, DOMAIN_RESET, then the others by ascending code.
Clock loss and domain resets come ahead of the link and protocol causes because they
bring down the link as a consequence, so the cause recorded is the one that started
it. The abort:

1. disarms the receiver and holds XOFF,
2. flushes every pipeline and every crossing of the engine except the register
   crossing, the SRAM side completing its issued cycles as above,
3. has the egress discard its unacknowledged batches and let the framer finish the
   batch whose start column it has sent, after which the lanes send idles, and then
   send the end-of-query frame with the cause at once, as the RESTART batch of a new
   epoch, whether or not the return pair is in sync, and replay it after the timeout
   until it is acknowledged or given up,
4. ends the query when that frame is acknowledged, or without it after 65,536 engine
   cycles (1.31 ms) in a row in which the frame is not acknowledged and either the
   egress link is down or the frame has been sent and waits for its acknowledgement,
   in which case the egress discards the frame and lets the framer finish a sending
   already started, so no sending of the frame starts after the query has ended,
5. sets the last status code and bit n of ``STICKY_STATUS``, sweeps the tables and
   returns to idle.

An aborted query's records are a prefix of the exact output, possibly empty. No FPGA
reload is needed after any abort. An engine reset is not an abort of this kind: the
query ends with no frame, and only ``STICKY_STATUS`` bit 16 records it. The egress
lanes then send idles at once, which cuts a batch on the lanes, and a tx reset makes
the lanes constant 0.

Link waits
~~~~~~~~~~

The loss of a link that was up, or of the forwarded clock, aborts a query at once, but
a link that never comes up raises none of the causes above. Each direction therefore
has a wait of ``LINK_WAIT`` engine cycles, one register for both. Its reset value is
100,000 cycles (2 ms), and 0 turns both waits off. Like the other query settings it can
be written only while no query is active.

The rx wait counts the engine cycles from the ARM in which the synchronized
``rx link up`` is 0. It counts only in ingest and stops for the rest of the query in
the first cycle in which ``rx link up`` is 1, since a link that falls after that is
lost and aborts with RX_LINK_LOST. When the count reaches ``LINK_WAIT`` the query aborts
with RX_LINK_WAIT. This covers lanes skewed beyond the deskew queues, lanes that send no
commas while the forwarded clock runs, and a lane that failed its delay training,
which keeps the link down until the host starts a training that passes every lane. A
forwarded clock that is absent at the ARM or stops after it aborts the query at once,
whatever the count, with RX_CLOCK_LOST, or with DOMAIN_RESET when the rx PLL drops its
lock first (Interface note, section "Where requests meet").

The tx wait counts the engine cycles in which the egress sender holds a batch of the
query that it has started to send at least once and that is not acknowledged, and no
acknowledgement has advanced. It therefore includes the sending time of the batch
itself, at most 4.4 us. It returns to 0 in every cycle in which the acknowledged
count advances and in every cycle in which no sent batch waits. When it reaches
``LINK_WAIT`` the query aborts with TX_LINK_WAIT. This covers a far end whose return pair
is in sync but whose receiver takes none of our batches, so that the sender would
otherwise replay every 2^14 ``clk_tx_word`` cycles without end. XOFF from the far end
stops new batches, not acknowledgements, so a far end that holds XOFF while it
acknowledges what it has received never starts the count. The tx wait runs in ingest,
drain, merge and finish, and covers the end-of-query frame of a query that completes.

Both waits apply only to a query that has no abort cause yet. In the cycle in which a
count reaches ``LINK_WAIT``, any other cause is recorded ahead of it by the order above,
and RX_LINK_WAIT ahead of TX_LINK_WAIT. A host abort, a domain reset or a clock loss in
that cycle is therefore the recorded cause. Once a query has aborted, for any cause,
neither wait counts, and the abort ends by the frame rule of step 4, which ends it even
when ``LINK_WAIT`` is 0. An engine reset ends the query with no frame and clears both
counts, and a usb reset leaves them running.

``rx link up`` reaches the engine through a synchronizer and a register, so a link
that comes up within 8 engine cycles of the expiry may end the query either way,
with exact results or with RX_LINK_WAIT. The same holds for an acknowledgement that
arrives within 8 engine cycles of the expiry of the tx wait.

The reset value must let a healthy link come up after the ARM and let a healthy far
end acknowledge a batch. The longest a healthy rx link stays down after an ARM is a
delay training taken with it, at most 20,000 ``clk_rx_word`` cycles (133 us), and the
longest a healthy egress batch waits is one replay timeout, 2^14 ``clk_tx_word``
cycles (109 us), plus the round trip. 2 ms is 15 times the longer of the two, so a far
end may start sending up to about 1.8 ms after the ARM. At 50 MHz it is 100,000 engine
cycles, well within the 24 bits of the register (335 ms). A wait of 0 serves only a
traffic board that starts after the ARM at an unknown time. A board that pauses once
it is running either keeps the link up or drops it, which is a loss and aborts at once.

Resets and crossings
--------------------

Each domain's reset is asserted asynchronously and released synchronously, from the
board reset, the PLL lock, clock loss or ``DOMAIN_RESET``. The usb domain has only the
board reset and the loss of ``clk_usb``, because a host register that reset it would
cut off the host. The clocks, the sources of
each reset and every crossing, with its mechanism and routed-delay bound, are listed in
the Clock and reset plan. What each domain's reset does alone, and what every port
shows during and after it, is given in the Interface note, section "Per-domain resets".

Every FIFO crossing (the three ``cdc_fifo`` of the SRAM controller, and the batch and
replay buffers, which use ``cdc_flush`` directly) has the flush handshake of the Unit
interfaces note: a side that sees
its own request, its own reset or the other side's flushing state enters the flush and
clears its pointer, leaves only after it has seen the other side enter, and both ports
are not ready until both have left. A side's reset counts as having entered the flush,
and so does a clock-loss flag for the other side (``*_peer_lost``), so an abort
completes even with the forwarded clock stopped. Only the crossing of that clock stays
not ready until the clock returns and the rx domain has been reset. The transmit side
of the replay buffer holds its flush until the framer has finished the batch it is
sending, so the engine side writes no slot that the framer still reads. An engine reset
cuts that batch instead.

=================================  =============  =============  ===================================
Crossing                           From           To             Flushed by an abort
=================================  =============  =============  ===================================
batch buffer and its pointers      rx             engine         yes
replay buffer and its pointers     engine         tx             yes, after the framer's batch
SRAM write, read request, return   engine, sram   sram, engine   yes, with bus cycles completed
arm, disarm, XOFF hold, link up,   engine, rx,    rx, tx,        no, levels, and event toggles are
acknowledge toggles, events,       tx             engine         not counted while a buffer clears
training start, levels and
results
register requests and responses    usb, engine    engine, usb    no, only by an engine or usb reset
=================================  =============  =============  ===================================

The register crossing is never flushed by an abort, so every accepted host request gets
exactly one response. It has the flush handshake, which only a reset of either side
starts. If the engine domain is reset with a request outstanding, the USB side
completes it with ``response_error`` = 1. A request in the crossing when a usb reset
begins is performed once or not at all, because the held request has no reset and
the request toggle passes two more flops than the flush request. Its response is lost
with the reset.

A reset of the usb domain alone flushes only the register crossing. No data of a query
crosses to or from the usb domain, so the query runs on and ends with exact results
and its own status. The loss of ``clk_usb`` (the FIFO chip stops it when the host
detaches) is seen in the engine domain as 2.56 us without a change of a divide-by-16
of ``clk_usb``.

The cause of an abort, and of a domain reset during a query, is kept on both sides of
the register crossing. The engine holds it in ``CAUSE``, in flops that only the board
reset clears, until the host has read it, and the USB side holds it in
``STICKY_STATUS``, which keeps it through an engine reset. Each bit of ``CAUSE`` is a
four-phase handshake: the cause raises it, its rise sets the bit of ``STICKY_STATUS``,
a host read or clear of that bit raises an acknowledge, the bit falls, and the
acknowledge falls. After a usb reset every bit still held in ``CAUSE`` rises again at
the USB side and is posted before the bus takes its first request, so a cause is lost
only with the board reset. The Interface note, section "Per-domain resets", gives the
rules seen by the host.

A reset of the rx, tx or sram domain alone during a query aborts it with DOMAIN_RESET,
or RX_CLOCK_LOST when the rx reset comes from the loss of the forwarded clock while
``rx_pll_locked`` stays high. After every engine reset the tables are swept before the
engine reports ready.

Clocks and monitors
-------------------

The five clocks of the engine are listed in the Clock and reset plan. The occupancy and
hit-rate monitors run on a sixth, ``clk_monitor``, which is ``clk_engine`` divided by 4
in ``tech_clock_divider`` (12.5 MHz) and passed through ``tech_clock_gate``. The gate is
enabled by ``MONITOR_CONTROL.enable``, which is 1 after reset.

Monitor figures
~~~~~~~~~~~~~~~

The monitors count rows, not time, so the model predicts every figure exactly. The
partition row count of partition p is the number of rows of p that have left its probe
pipeline in the query so far, hits, inserts and refusals alike, in commit order. A
window is 1,024 consecutive rows of one partition, the first one starting at the
partition's first row of the query. A window is complete when its last row has been
counted, and a query's trailing rows that do not fill a window are not reported.

Hit-rate monitor of partition p:

* the hits of the last completed window (0 to 1,024),
* the least and the greatest hits of any completed window of the query,
* the number of completed windows, which stops at 0xFFFF while later windows still
  update the other three figures.

All four read 0 until the first window is complete.

Occupancy monitor of partition p:

* the crossing rows of the four levels k = 1 to 4 (a quarter, a half, three quarters and
  all of the threshold T): the partition row count, that row included, at the row
  that made 4 x occupancy >= k x T true for the first time, or 0xFFFF_FFFF if that
  never happens. The occupancy is the partition's ``INSERTS`` count. With T = 0 every level
  is reached before the first row, so all four read 0. With T = 1 all four are the row
  count of the first insert, and in general a row can reach several levels at once.
* the occupancy at the last monitor sample, which after the query is the partition's
  final ``OCCUPANCY``.

The monitors are cleared by an accepted ARM, count during ingest and keep their values
after the query has ended, aborted or not, until the next ARM. An engine reset clears
them. The figures of an aborted query are not predicted, because rows in flight at the
abort may or may not have been counted.

While ``MONITOR_CONTROL.enable`` is 0, ``clk_monitor`` is stopped and the figures hold
their values, reads included. Rows counted meanwhile are lost to the monitors, and an
ARM does not clear them. The model's figures therefore hold only for a query during
which the enable was 1 from before its ARM to its end. When the enable returns to 1
before the next ARM, the next monitor sample loads ``MONITOR_OCCUPANCY`` with the
partition's ``OCCUPANCY``, and the other figures keep their values until the next
ARM, with two exceptions. A level not yet reached whose insert count equals
``INSERTS`` is reached as the monitor clock starts, with the partition row count of that
cycle, and if an odd number of windows was completed while the clock was stopped,
the first sample counts one more window with the hits of the last of them.

A crossing row can be read in the engine cycle after the partition counted the row,
and a window figure or the occupancy at most 11 engine cycles after it, so every figure
is final when the end-of-query frame is sent.

Monitor clock and the phase strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider counts engine cycles 0 to 3. ``clk_monitor`` is high while the count is 0
or 1, and ``phase`` is high in the engine cycle after each rising edge of
``clk_monitor``. The monitor port of the core gets ``clk_monitor`` and ``phase``. No
monitor path has a synchronizer. Instead, every crossing keeps its data stable for at
least one engine cycle on each side of the monitor edge that samples it:

* Engine to monitor. The engine loads every register that the monitor domain reads
  only at the engine edge that ends a ``phase`` cycle, one engine cycle after a monitor
  edge. The data is then stable for four engine cycles and is sampled by the next
  monitor edge, three engine cycles after it was loaded. The gate enable is such a
  register too, so it changes only while ``clk_monitor`` is high and the gate opens and
  closes on whole monitor cycles.
* Monitor to engine. The monitor figures change just after a monitor edge. The engine
  copies all of them into a snapshot at the engine edge two cycles after that monitor
  edge (the edge that ends the cycle after ``phase``), and the registers are read from
  the snapshot, so a read never sees a figure that is changing.
* Reset. The monitor domain takes the engine reset through its own branch, which is
  also the divider's reset. The divider holds ``clk_monitor`` low during reset, and its
  first rising edge comes one engine cycle after the release.

Both rules need the insertion delay of ``clk_monitor`` behind ``clk_engine`` (the
divider flop and two global buffers on the FPGA) to stay below one engine cycle less
the shortest data path, and the longest data path below three engine cycles less that
delay. The monitor testbench asserts that no engine-domain input of the monitor domain
changes within one engine cycle of a monitor edge.

The monitors are split between the two clocks. The engine side of each partition
watches the partition's statistics outputs. A row changes exactly one of ``hits``,
``inserts``, ``refused_threshold`` and ``refused_set_full`` by one, and a partition counts
at most one row per engine cycle, so the change of a counter's bit 0 marks the row and
its outcome. The engine side counts the partition row count and the rows and hits of
the current window. Because the occupancy steps by one from 0, level k is reached
exactly when ``INSERTS`` equals ceil(k x T / 4), and the engine side then writes the row
count into that level's crossing row. A crossing row must be taken in the cycle of its
row, so the crossing rows stay on the engine side and are read from there. Once per
monitor cycle the engine side hands the monitor side a sample of the hits of the last
completed window, a toggle that marks a new window, the occupancy and a clear flag
that an ARM sets. A window is at least 4 rows long, so at most one window ends between
two samples. The monitor side applies a clear, then keeps the last, least and greatest
window hits, the window count and the occupancy. While the monitor clock is stopped the
engine side neither clears nor writes the crossing rows, so they hold like the other
figures.

Trace capture
-------------

Trace capture records one sample of 144 bits every engine cycle into a RAM of 2,048
samples (16 block RAMs). ``TRACE_CONTROL`` selects one of eight probe groups, arms the
capture and sets the trigger source and the post-trigger count. The RAM is written as
a ring from address 0, and capture stops a set number of samples after the trigger, so
the buffer holds the trigger and the cycles around it. The registers and the host's
view of a capture are given in the Interface specification, section "Register map".

The FPGA top builds the core with ``TRACE_CAPTURE`` = 1. The parameter set to 0 leaves
the unit out, which the place-and-route runs use for comparison.

Probe groups
~~~~~~~~~~~~

Every field is a signal of ``groupby_core`` and every probed signal is in the engine
domain. Bits not listed read 0. Three signal groups exist only for the trace:
``query_state`` is the state register of the query control (the state field of
``STATUS``), and ``partition_switched[p]`` and ``partition_set_full[p]`` are 1 while
``SWITCH_ROW`` p and ``FIRST_SET_FULL_ROW`` p hold a value other than 0xFFFF_FFFF.

The sample written for engine cycle n holds the values that the signals have during
cycle n, that is, the values sampled at the rising edge of ``clk_engine`` that ends
cycle n. The unit registers every probe group at that edge, gated by the probe select,
ORs the groups in pairs at the next edge, registers the selected group at the edge
after and the RAM write request at the edge after that, and the RAM is written at the
edge that ends cycle n+4.

Group 0, row path:

=========  =========================================================================
Bits       Signal
=========  =========================================================================
64:0       ``ingress_entry[0]`` (64 marker, 63:32 value, 31:0 key)
129:65     ``ingress_entry[1]``, the same layout
131:130    ``ingress_valid``
132        ``ingress_ready``
136:133    ``partition_valid``
140:137    ``partition_ready``
141        ``marker_passed``
142        ``query_start``
143        ``flush``
=========  =========================================================================

Groups 1 to 4, partition p = group - 1:

=========  =========================================================================
Bits       Signal
=========  =========================================================================
31:0       ``partition_entry[p].row.key``
63:32      ``partition_entry[p].index``
70:64      ``partition_entry[p].left_set``
77:71      ``partition_entry[p].right_set``
78         ``partition_entry[p].marker``
79         ``partition_valid[p]``
80         ``partition_ready[p]``
112:81     ``spill_row[p].key``
113        ``spill_valid[p]``
114        ``spill_ready[p]``
115        ``spill_marker[p]``
116        ``drain_valid[p]``
117        ``drain_ready[p]``
118        ``drain_done[p]``
129:119    ``occupancy[p]``
130        ``lookup_valid[p]``
131        ``lookup_error[p]``
132        ``table_uncorrectable[p]``
133        ``sweep_busy[p]``
134        ``partition_switched[p]``
135        ``partition_set_full[p]``
=========  =========================================================================

Group 5, spill and SRAM:

=========  =========================================================================
Bits       Signal
=========  =========================================================================
3:0        ``spill_valid``
7:4        ``spill_ready``
8          ``sram_write_valid``
9          ``sram_write_ready``
10         ``sram_write_pair``
30:11      ``sram_write_address``
62:31      ``sram_write_rows[0].key``
63         ``read_request_valid``
64         ``read_request_ready``
84:65      ``read_request_address``
88:85      ``read_request_count``
96:89      ``read_request_tag``
98:97      ``read_valid``
106:99     ``read_tag``
107        ``read_uncorrectable``
139:108    ``read_rows[0].key``
140        ``spill_full``
141        ``spill_done``
142        ``sram_write_idle``
143        ``sram_flush_busy``
=========  =========================================================================

Group 6, merge:

=========  =========================================================================
Bits       Signal
=========  =========================================================================
31:0       ``record.key``
63:32      ``record.count``
64         ``record_valid``
65         ``record_ready``
97:66      ``table_element.key``
108:98     ``table_element.slot``
110:109    ``table_element.partition``
111        ``table_valid``
112        ``table_ready``
113        ``table_last``
126:114    ``table_count``
130:127    ``lookup_valid``
131        ``merge_start``
132        ``merge_done``
133        ``merge_error``
134        ``merge_error_table``
135        ``records_end``
136        ``read_request_valid``
137        ``read_request_ready``
139:138    ``read_valid``
140        ``read_uncorrectable``
=========  =========================================================================

``record_valid`` is taken after the HAVING filter, so a dropped group never raises it,
while ``record.key`` and ``record.count`` show the last group that left the combiner,
sent or dropped.

Group 7, links and control:

=========  =========================================================================
Bits       Signal
=========  =========================================================================
3:0        ``query_state``
11:4       ``query_id``
12         ``query_start``
13         ``ingress_arm``
14         ``ingress_disarm``
15         ``hold_xoff``
16         ``flush``
17         ``egress_flush``
18         ``sweep``
22:19      ``sweep_busy``
23         ``engine_ready``
24         ``query_active``
25         ``rx_link_up``
26         ``rx_link_lost``
27         ``rx_clock_lost``
28         ``rx_protocol_error``
29         ``egress_link_up``
30         ``tx_link_lost``
31         ``tx_protocol_error``
32         ``tx_xoff``
33         ``eoq_valid``
34         ``eoq_ready``
35         ``egress_all_acknowledged``
36         ``records_end``
44:37      ``eoq_status.status``
45         ``spill_full``
46         ``merge_error``
47         ``merge_error_table``
51:48      ``table_uncorrectable``
52         ``row_limit``
55:53      ``other_in_reset`` (2 sram, 1 tx, 0 rx)
59:56      ``partition_switched``
63:60      ``partition_set_full``
83:64      ``cause_record``
115:84     ``rows_committed``
116        ``engine_access``
117        ``engine_write``
133:118    ``engine_address``
=========  =========================================================================

Triggers
~~~~~~~~

The match trigger fires on a sample for which (sample & mask) == (value & mask), with
``TRACE_MASK`` and ``TRACE_VALUE`` as 144-bit words. A mask of 0 fires on the first
sample of the capture, the one at address 0. The event triggers fire on the sample of the cycle in which the
event's signal changes:

* abort: ``query_state`` is 6 (abort) in cycle n and was not 6 in cycle n-1,
* switch row: ``partition_switched[p]`` is 1 in cycle n and was 0 in cycle n-1, for any
  partition p, that is, the cycle in which ``SWITCH_ROW`` p takes the index of the
  partition's first THRESHOLD refusal,
* first set-full row: the same with ``partition_set_full[p]`` and
  ``FIRST_SET_FULL_ROW`` p.

Because an accepted ARM returns both rows to 0xFFFF_FFFF, the clear never fires an
event. The event triggers look at these signals whatever the probe select is.

Capture pipeline
~~~~~~~~~~~~~~~~

The unit has four register stages behind the probed signals:

=====  ==========================================================================
Edge   Registered
=====  ==========================================================================
1      all eight probe groups, each through a gate that passes only the selected
       group, the event signals, and an arm or disarm of the access cycle as a flag
       that travels with that cycle's sample
2      the OR of the gated groups in pairs (0 and 7, 1 and 2, 3 and 4, 5 and 6), the
       event signals and the arm or disarm flag again, and the mask and value
3      the selected group (the OR of the four pairs), twelve partial mask compares of
       12 bits each, the selected event's rising edge
4      capture control (armed, triggered, done, filled, trigger position, the next
       sample address and the samples still to write after the trigger), the RAM
       write enable, address and data, and ``trigger_out``
=====  ==========================================================================

Edge k is the rising edge that ends cycle n+k-1 for the sample of cycle n, and the RAM
is written at the next edge, the one that ends cycle n+4. The gated registers of edge 1
and the pair registers of edge 2 cost 1,728 flip-flops. They let the placer put the
gate of each group near its source and each pair between its two groups, so four
buses of 144 bits, not eight, converge on the unit. A first build that registered
every group at the unit and selected there did not route (run T2 of the trace capture
record).

The RAM (``tech_ram_1r1w``, 2,048 x 144) tiles as 16 block RAMs of 2,048 x 9. Its read
port reads ``TRACE_READ_ADDRESS`` every cycle, so ``TRACE_DATA`` is answered in the
access cycle like every other register. When the write port writes the address being
read, the read is skipped and the port keeps the word it read before, because the
block RAM returns undefined data for that read. The probe registers and the sample
data have no reset, and the sample RAM keeps its contents through an engine reset.

Out of context the unit has 1,588 LUT4, 46 carry cells, 1,841 flip-flops and 16
block RAMs, and routes at 159.9 MHz and 165.4 MHz on two seeds against its 5,000-LUT
budget and the 66.7 MHz target (run T1 in ``runs/trace_ooc.md``).

Host interface
--------------

The host reaches the registers through a USB FIFO chip in its 32-bit synchronous FIFO
mode (245 style), which clocks the interface at 100 MHz (``clk_usb``). The bridge of
the FPGA top (``usb_fifo_bridge``) reads command words from the chip, turns each
command into one register-bus request of the Interface note, section "Register bus",
and writes the response back as two words. The register map is given in the Interface
note, section "Register map".

Command and response words
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host sends and receives a stream of bytes, four to a word, byte 0 on data lines
7:0 (the FIFO chip's usual order, assumed). The bridge ignores the byte enables of the
words it reads, so the host must send whole words, and each of its transfers is a
multiple of four bytes.

==========  ===============  ==============================================================
Direction   Word             Bits
==========  ===============  ==============================================================
to FPGA     command          [31] write, [30:16] ignored (sent as 0), [15:0] byte address
to FPGA     write data       only after a write command
from FPGA   response header  [31:24] 0xA5, [23:17] 0, [16] error, [15:0] the command's
                             address
from FPGA   response data    read data, 0 for a write and for an error
==========  ===============  ==============================================================

The error bit is the register bus's ``response_error``. Every command gets exactly one
response, header first, and responses come in command order. The bridge takes one
command at a time and reads the next command only after it has written both words of
the response, so the host may queue commands in the chip and match responses by order.
The constant 0xA5 and the address let a driver check that it has not lost its place in
the stream. A driver that has lost it (after a detach, for example) must discard what
it reads until the chip is empty and send its commands again.

Chip signals
~~~~~~~~~~~~

===================  ======  ============================================================
Signal               Dir     Meaning
===================  ======  ============================================================
``usb_clock``        in      100 MHz from the chip, ``clk_usb`` of the core
``usb_data[32]``     inout   driven by the chip while it samples ``usb_oe_n`` low, by the
                             bridge while it writes
``usb_byte_enable``  inout   driven with the data, all four high from the bridge and
                             ignored on words to the FPGA
``usb_rxf_n``        in      low while the chip holds a word for the FPGA
``usb_txe_n``        in      low while the chip can take a word
``usb_oe_n``         out     low: the chip drives the data lines
``usb_rd_n``         out     low: the word on the data lines is taken at this edge
``usb_wr_n``         out     low: the chip takes the word on the data lines at this edge
===================  ======  ============================================================

Every signal is sampled and changed on the rising edge of ``usb_clock``:

* A word moves to the FPGA at an edge where ``usb_rd_n`` and ``usb_rxf_n`` are both
  low. The chip drives the data lines from the first edge at which it samples
  ``usb_oe_n`` low and shows its next word after each transfer, so the bridge lowers
  ``usb_oe_n`` one cycle before its first ``usb_rd_n``.
* A word moves to the chip at an edge where ``usb_wr_n`` and ``usb_txe_n`` are both low.
  The bridge drives the data lines only while ``usb_oe_n`` is high, and never lowers
  ``usb_wr_n`` while ``usb_oe_n`` is low.
* ``usb_rxf_n`` and ``usb_txe_n`` can rise at any edge, also between the two words of a
  write command or of a response. A strobe at an edge where the flag is high moves
  nothing.

The bridge registers ``usb_rxf_n``, ``usb_txe_n`` and the data lines on every edge and
drives its outputs from registers. It lowers ``usb_rd_n`` or ``usb_wr_n`` for one cycle
at a time and judges the strobe one cycle later from the flag registered at the strobe
edge, repeating a strobe that moved nothing. A word therefore takes three cycles, and no
output depends on an input in the same cycle (External interface timing note, section
"USB FIFO"). With no gaps, a read of a USB-domain register keeps the bridge busy for 12
``clk_usb`` cycles, from the edge at which it lowers ``usb_oe_n`` to the edge after the
second response word.

The bridge is held in reset with the usb domain (``usb_domain_reset_n``). A command
half read, a request in the register crossing and a response not fully written are
lost with the reset, and a write among them is performed once or not at all
(Interface note, section "Per-domain resets"). The usb domain is reset only by the
board reset and by the loss of ``clk_usb``, which comes with the host's detach.

Rates and sizes
---------------

==================================  ==========================================================
Item                                Derivation
==================================  ==========================================================
ingress column                      10 bits at 600 Mb/s = 16.67 ns
ingress rows                        256 rows in 260 columns: 59.1 M rows/s, 16.9 ns a row
ingress rows per engine cycle       59.1 / 50 = 1.18, so dispatch takes 2 rows a cycle
partition load, even keys           59.1 / 4 / 50 = 0.30 rows a cycle against 0.5, one
                                    row every two cycles
partition share limiting ingest     above 0.5 / 1.18 = 42% of the rows in one partition,
                                    that partition sets the pace through XOFF
run generator                       2 rows a cycle, 100 M rows/s, against 1.18 for
                                    ingest, so spilling never sets the pace
SRAM                                150 MHz / 2 beats = 75 M rows/s in a stream, one beat
                                    every cycle measured (section "SRAM controller")
SRAM capacity                       2M x 36 / 72 = 1,048,576 rows, 256 runs of 4,096
merge                               0.97 to 1.0 rows a cycle measured, key-ordered and
                                    random (section "Merge and combiner")
egress                              1,024 bytes in 262 columns: 4.37 us, 4.26 ns a byte,
                                    234.5 MB/s, 4.69 bytes an engine cycle; a 15-byte
                                    record takes 64.0 ns
egress record coder                 1 record and up to 8 bytes an engine cycle (see
                                    below), against 4.69 bytes of the link
==================================  ==========================================================

The egress record coder takes one record an engine cycle from the merge and writes
one 8-byte word a cycle into the replay buffer. Its packing buffer holds up to 32
bytes, and a record is packed whenever no more than 7 bytes are left after that
cycle's write, which the length of the record before it decides. Its rate is the
lesser of one record and 8 bytes an engine cycle: 6-byte records, the shortest, leave
at 6 bytes a cycle and any longer record at up to 8 bytes a cycle, while the link takes 4.69
bytes a cycle (a 10-bit symbol is 2.5 cycles of the 150 MHz word clock, so a 4-byte
column leaves every 16.67 ns). A record of n bytes thus takes n x 4.26 ns of link time
and about max(1, n / 8) engine cycles of coder time, so the coder does not hold the
link back. Closing a batch costs the coder two cycles, for the close with the last
partial word and for the full key of the next record. The narrowest margin is that of
6-byte records, 6 against 4.69 bytes a cycle (28%).

Spill-mode rate
~~~~~~~~~~~~~~~

The bar is 25 M rows/s from first row to last record on queries whose spilled keys
average three rows each, which is 40 ns a row. The merge cannot start before the last
row has arrived, so the ingest and output times add. The hardest case is a query whose
every row is spilled. For 1,000,000 rows with random 32-bit values and keys three rows
each:

* ingest runs at the link rate, because the run generator takes 2 rows a cycle and the
  SRAM 75 M rows/s: 1,000,000 x 16.9 ns = 16.9 ms,
* the merge takes one row a cycle, 1,000,000 x 20 ns = 20.0 ms, and overlaps the
  egress link,
* the 333,333 records are 15 bytes each (header, a 2-byte key difference for the mean
  gap of about 12,900, MIN, MAX and a 4-byte REST) and take 64.0 ns of link time each,
  21.3 ms, so the link sets the pace of the output,
* the last run's sort and write, the drain and the merge start take about 0.2 ms.

The query takes 16.9 + 21.3 + 0.2 = 38.4 ms, which is 26.0 M rows/s, 4% above the bar.
Keys spilled with fewer rows, or a table run, shorten the output, and a table record of
at most 25 bytes takes 107 ns, so a full table run of 4,096 groups adds at most 0.44 ms
and every spilled share meets the bar on paper. The margin depends on the merge
holding close to one row a cycle (section "Merge and combiner") and on the records
staying near 15 bytes. Values that need wider fields or sparse keys that need 3-byte
key differences lengthen the records and eat the 4%.

The arithmetic of this section and the XOFF threshold of section "Backpressure" are
evaluated by ``tests/model/test_specification_figures.py``. The full-length runs that
measure the rates of the built design are made by ``make rate-runs`` (``tb/rate_runs``)
and recorded in ``runs/rate_runs.md``.

Model checking
--------------

We model-checked the partition probe-update pipeline and the ingress direction of the
link replay protocol with Murphi (rumur) before their RTL was written, and the egress
direction after the egress link of the first build. ``make model`` runs the models
with ``model/murphi/run.sh``, outside CI, together with planted faults that must each
fail. The run record is in ``runs/model_check.md``.

Link replay
~~~~~~~~~~~

Each direction has its own model, because the two directions share no state and one
model would multiply their state spaces. Both use 2-bit sequence numbers, a window of 2,
2-bit epochs, three queries and up to three messages in flight each way. Batches can
be lost or fail their CRC, and return messages can be lost, which stands for a failed
CRC-8. Both include cumulative ACK, NAK and timeout replay. Faults are allowed only in
the first query, and the last query must still complete and be fully acknowledged from
every reachable state (a liveness property). A message that a state does not expect is
an error. Both check:

* every batch is committed once, in order, and only into its own query and epoch;
* the sender never frees a batch that was not committed;
* there is no NAK for a batch the sender no longer holds;
* there is no ACK for a batch never sent.

The ingress model has the traffic-board sender and our receiver, six batches a query,
the RESTART handshake on arm, a host abort, a reset of the rx domain alone and a reset
of the traffic board alone, at most one of them in a run. Three rules had to be
decided, and the first came from a counterexample:

* The ingress epoch counter is cleared only by the board reset. Clearing it on a reset
  of the rx domain alone lets the next arm reuse the aborted query's epoch, and a
  batch of that query still on the wire is then committed into the new query. No reset
  length prevents this.
* A reset of the traffic board drops the return messages in flight, or the board can
  adopt a stale RESTART and then see an ACK for a batch it never sent.
* The receiver still answers duplicates of a finished query, so that the final ACK can
  be replayed.

The egress model has our sender with its replay buffer and the traffic-board receiver.
Queries 1 and 3 have four record batches and the end-of-query frame, and query 2 has
no records and sends the frame alone, flagged RESTART and EOQ. The sender opens an
epoch with the first batch after a frame or a flush and closes it when the frame is
acknowledged. A host abort, a reset of the tx domain alone, a reset of our board and a
reset of the traffic board can each come in any state of the first query, at most two
of them in a run. An abort
or a tx reset discards the held batches and sends the frame with the abort status as
the RESTART batch of a new epoch, and a tx reset loses the batches on the wire and the
messages that arrive while it lasts. The board reset ends the query with no frame. A
reset of the traffic board loses its epoch, the records it held and the messages in
flight. The egress model also checks that the frame of an aborted query reports no
more record batches than the far end holds, unless the far end was reset, and that a
completed query's frame comes after all of its batches. Four rules had to be decided,
each from a counterexample:

* The egress epoch counter is cleared only by the board reset. If a tx reset clears
  it, the frame after the reset opens the epoch of the aborted query again, and a
  stale ACK of that query frees the frame before the far end holds it.
* The far end keeps its epoch through a loss of lane sync. As first written, it
  dropped its epoch and took any RESTART batch afterwards, so a replay of sequence 0
  whose ACK had been lost was delivered twice.
* Because the far end keeps its epoch, our sender must not reuse it after the board
  reset. It takes its epoch counter from the first return message and opens the next
  epoch. Without this the first epoch after the reset can equal the far end's, and a
  stale ACK frees a batch that was not committed. No length of the board reset is
  assumed.
* The loss of the return pair aborts a query with TX_LINK_LOST while its epoch is open,
  not only while a batch is held. After a reset of the traffic board between two
  batches, the far end has no epoch and drops every later batch of the open one, which
  carries no RESTART, so the query never ends.

A window of 3 on 2-bit sequence numbers fails in the ingress model, as it must. Both
models leave out XOFF, which only delays sending, the bit-level coding and the real
timer values. They also use the same 2-bit epoch in batches and messages, while the
real messages carry three bits of the 8-bit epoch. The egress model leaves out the
engine-to-tx crossing, and it lets an abort give up its frame only while the tx domain
is in reset, not after any 1.31 ms of a lost return pair. Its sender treats a NAK of a
batch it no longer holds as a model error rather than the TX_PROTOCOL abort, and no run
reaches it. A NAK of the batch right after the last one sent is reached, by a corrupted
replay of a batch that the far end has already committed, so the sender must ignore it
rather than abort.

Partition pipeline
~~~~~~~~~~~~~~~~~~

The model follows the stages of section "Probe-update pipeline" cycle by cycle: the key
RAM read register, the shared syndrome and correction registers, R3, D, P1, P2 and P3,
both RAMs with one read and one write port each, the two-entry key-word history of each
half, the stash and its payload registers, the result register and a spill FIFO of one
entry whose stall freezes every stage. Forwarding matches on what the RTL matches on:
the half and set of a history entry, and the slot number of the result register. A
read of a RAM address in the cycle it is written is undefined, and a row that uses such
a word fails the check. The table is 2 x 2 sets of one way with one stash entry, and
four keys whose left and right sets are chosen in every combination before the first
row. The threshold is 2 or 4, also chosen at the start, and a run has four rows with
values of 0. One single-bit error can be injected into either RAM. Each row's outcome,
slot and payload are compared with the probe rule applied to the rows one at a time.
It checks:

* the hit, insert or refusal, its cause and the slot for every row;
* the count and sum of every hit and insert as the row writes it;
* no key in two places, and no key both in the table and spilled;
* both RAMs, the stash, occupancy and spilled rows equal to the reference whenever the
  pipeline is empty;
* rows retire in order, and every row retires once the spill FIFO drains (liveness).

Every cover point is reached: a stash insert, a set-full refusal, a threshold refusal, a
stall with rows in flight, a key word from the history, a key word and a payload read in
the cycle they were written, a payload from the result register and a corrected key
word written back. Sums are checked by a second run with values 0 and 1, three keys and
three rows, which is the largest size that stays under the time limit.

These points had to be decided:

* The history must be loaded at the decision, not at the RAM write. The left word of a
  row is written three cycles after its decision, and the row right behind reaches R3
  before that.
* The history needs two entries in each half. A row can be made stale by the two rows
  ahead of it (issued two and four cycles earlier), and with one entry the older of
  them is lost when the newer writes another set of the same half.
* A corrected RAM word is written back only when the row used it. Writing it back when
  the history supplied the word loses an insert of a row ahead.
* The result register alone forwards payloads. It holds the last payload written, and
  only the row right ahead can write after a row's read.

Each of the four is a planted fault in ``model/murphi/run.sh`` and fails as it must. The
counterexamples are top-level cases: two rows of one new key two cycles apart in one
partition (history loaded at the write), and rows A, B, A of new keys in one partition
two cycles apart with A and B in different left sets (one history entry). The model
leaves out MIN and MAX, uncorrectable words, lookups, the drain, the sweep, the marker
and more than one way per set. A stall that holds only part of the pipeline is not
modelled, because the RTL has one freeze signal for every stage.

Open issues
-----------

* The phase-hold crossings between ``clk_engine`` and ``clk_monitor`` rely on the
  insertion delay of ``clk_monitor`` staying below one engine cycle less the shortest
  data path (section "Clocks and monitors"). nextpnr does not report that delay, and it
  has not been measured.
* A small key set can put more than 42% of its keys in one partition, as random keys
  do (0.78% of random sets of 64 keys), and such a query is held below the link rate.
  The hashes cannot prevent this (section "Set-full refusals below the threshold").
* The 25 M rows/s bar holds with a margin of 4% on paper for all-spill queries with
  three rows per key (section "Spill-mode rate"). The full-length runs measured 26.98 M
  rows/s all-spill and 36.22 M rows/s mixed (``runs/rate_runs.md``), so a slower stage
  on another query shape may take the margin.
* After a trace capture is disarmed, the address of its last sample is not reported, so
  once the RAM has wrapped the host finds the oldest sample only from its contents.
* A top-level case that reads back trace samples against the probed signals is not
  part of this unit's testbench. The unit testbench drives the probe groups itself.
* The whole design with trace capture did not route within the flow's time limit on
  two seeds (run T2 in ``runs/trace_ooc.md``). Congestion at the 1,152 probe flops is
  the suspected cause and is not confirmed.
* A corrected table word that only the drain or a lookup reads is not written back, and
  CORRECTED counts corrected reads, not distinct words (section "Table SECDED").
