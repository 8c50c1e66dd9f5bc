# Reference model

`groupby_model.py` is the bit-exact model of the engine. It needs only the Python 3.11
standard library and is run from the repository root:

```
python3 -m model.groupby_model expand tests/cases/NAME.json OUTDIR
python3 -m model.groupby_model check OUTDIR
```

`expand` writes the test files of the unit interfaces note (section "Test files") and then
runs `check`, which parses `stimulus.txt` again, re-runs the model on it and compares the
six expected files line by line. Both exit non-zero on a parse error or a mismatch.

`refusal_study.py` measures set-full refusals below the threshold and the busiest
partition's share of the keys for nine key families (it needs numpy). The
specification's figures come from `make refusal-study`
(`python3 -m model.refusal_study --trials 10000 --seed 1 --jobs 4`, run time in
`runs/refusal_study.md`), and `--quick` runs 200 key sets a family. `--hashes
first-build` and `--hashes crc-only` run the same study on the first build's hashes and
on the CRCs without their multiplications. It replays its first and worst key sets
through the model's hashes and table, and exits non-zero on any difference or on a key
refused below the threshold at stash 4.

## Case files

A case is a JSON object with a `description` and a list of `queries`. Each query has:

| Field | Meaning |
|---|---|
| `query_id` | 0 to 255 |
| `thresholds` | four thresholds, values above 1,024 saturate |
| `batch_rows` | rows per batch (1 to 256), the last batch takes the rest and carries LAST |
| `seed` | seed of the row generators of this query |
| `pools` | named key pools |
| `rows` | generators, whose rows are concatenated in order |
| `events` | injected events, for example `["crc_error", 1]` or `["reset", "rx", 3]` |
| `having` | HAVING settings, `{"field": "count" or "sum", "operator": ">=", ">", "<=", "<", "=" or "<>", "value": V}` with optional `"enable": false`; without it the filter is off |
| `link_wait` | `LINK_WAIT` in engine cycles, 0 or 6,876 to 2^24 - 1, 100,000 (the reset value) when absent |

A case may also have `lanes`, `{"skew_ps": [s0, ..., s7], "unsafe_ps": W}`, which turns on
the traffic board's sub-bit lane model: lane l arrives s_l ps late (0 to 5,000), and a
sample within W/2 ps of a data edge is random. It is written to the stimulus as an `L`
line and does not change the expected results.

A pool is `{"keys": K}` with optional `partition`, `partitions`, `sets` and `right_sets`.
Its keys are distinct. When any of these is given, key i takes partition
`partitions[i mod P]`, left set `sets[j mod S]` and right set `right_sets[j mod R]` with
j = i div P, so the two set lists pair up entry by entry. The key is built from an h1 in
the chosen partition and left set through the inverse of the multiplier and of CRC-32,
and for a right set the low bits of h1 are stepped until h2 gives it. Sets are 0 to 127.
`{"explicit": [k, ...]}` gives the keys directly.

A generator is either `{"explicit": [[key, value], ...]}` or
`{"pool": NAME_OR_POOL, "rows": N, "order": "cycle" | "random"}` with optional
`new_key_fraction` (share of rows on keys never seen before, placed like the pool) and
`values` (inclusive signed range, full range by default). Numbers may be written as
strings such as `"0x9e3779b1"`.

Two orders draw keys at random with unequal weights. `"order": "weighted"` takes
`weights`, one a key in pool order. `"order": "zipf"` gives the pool's key r (from 1) a
weight of r to the power minus `exponent` (1.0 by default). A pool without placement
fields draws its keys at random from the query's seed, so the ranks of a Zipf order are
spread over the partitions and sets, and the same seed gives the same mapping.

## Egress and slot files

`expected_batches.txt` gives, per query, the egress batches of the group records:

* `B sequence bytes records total filtered`: a batch of `bytes` payload bytes holding
  `records` records, `total` being the records in this and every earlier batch of the
  query, which is the records-sent figure after an abort once this batch is acknowledged,
  and `filtered` the groups dropped by the HAVING filter whose key is below the batch's
  last key, the least groups-filtered figure after such an abort,
* `D` lines with the payload bytes in sending order, 32 bytes a line, no padding,
* `F block`: the 48-byte status block of the end-of-query frame of a completed query.

The batches are listed for every query whose ingest completed. A query that aborts in
the merge (`sram_double`, `host_abort_merge`) has no `F` line, and the batches it sends
must be a prefix of its list. Sequence numbers count the data batches of the query from 0.

`expected_slots.txt` gives `T partition slot key` for every key that the tables hold
after a query whose ingest completed, ordered by partition and slot. Slots 0 to 1,535
are way x 256 + half x 128 + set, and 1,536 to 1,539 are the stash.

## Monitor file

`expected_monitors.txt` gives, for each query that ends without an abort, one line per
partition: `M partition last least greatest windows occupancy quarter half
three_quarters full` in hex. These are the monitor figures of the specification's
section "Clocks and monitors": the hits of the last completed window of 1,024 rows, the
least and greatest window hits, the completed windows (stopping at 0xFFFF), the
occupancy at the end, and the partition row count at which each level of the threshold
was reached (0xFFFFFFFF when never). An aborted query has only its `Q` line.

The module also exports the hashes (`crc32_key`, `crc32c_key`, `hash_key` for h1,
`fold_hash` for h2, `partition_of`, `left_set_of`, `right_set_of`), `key_for_hash(h1)`,
`key_for(partition, left_set, low_bits, right_set)`,
`PartitionTable` (the probe rule of one partition with its slot map), `PartitionMonitor`, `encode_record`,
`decode_records`, `egress_batches`, `records_sent`, `having_passes` (the HAVING filter on
one group), `filtered_below`, `status_block`, `first_cause` (the cause recorded when
several meet in one engine cycle) and `rx_wait_outcome`.

## Conventions of the expected files

- Every query block of an expected file starts with a line `Q id`, where `id` is the
  query identifier of its stimulus `Q` line. The block is written for a single query too.
- Stimulus events follow the `Q` line of their query, and a batch number in an event
  is the sequence number of the batch within that query.
- `switch_row` and `first_set_full` are `ffffffff` when there is none.
- Every stimulus `Q` line is followed by `H enable field operator value`, the query's
  HAVING settings as written to `HAVING_CONTROL` and the two value registers (value in
  16 hex digits, two's complement), `H 0 0 0 0000000000000000` for a query without them.
- The status line is `S status rows_committed rows_spilled runs records groups_filtered`.
  For a completed query groups filtered is exact. After an abort in the merge it is every
  group that the filter drops in the whole query, the most the frame can report, and
  after an abort in the ingest it is 0.
- The records received for an aborted query need only be a prefix of the exact output.
  A query that aborts in the merge lists the exact output as its expected records, and
  one that aborts in the ingest lists none. The status line gives the cause. `host_abort N` and `reset D N`
  are modelled as if every batch up to N had been committed and none after it, so the
  counts of an aborted query are the model's assumption and only the status is binding.
- A reset of the engine domain is given status 11 (DOMAIN_RESET), although no
  end-of-query frame is sent, and the testbench reads the cause from the sticky status.
  A reset of the USB domain has no effect on the query.
- `sram_double A` aborts with SRAM_UNCORRECTABLE when A is below the number of spilled
  rows, after ingest has completed.
- `host_abort_merge K` makes the testbench host write ABORT once the egress receiver has
  committed K record batches of the query, so it lands in the merge. The model gives
  status HOST_ABORT after a complete ingest and refuses the event when the query sends
  K record batches or fewer or has another abort. The testbench checks that the engine
  left the merge state for the abort.
- `abort_on_lanes C K` starts an abort right after the egress far end sees a start column,
  once it has committed K record batches of the query, so that the abort finds a batch on
  the lanes. C is `host` (the host writes ABORT), `return` (the far end holds the egress
  return pair at constant 0 for 20 us), or `engine`, `rx`, `tx` or `sram` (a
  `DOMAIN_RESET` of that domain). The model gives HOST_ABORT, TX_LINK_LOST or
  DOMAIN_RESET after a complete ingest and refuses the event where it refuses
  `host_abort_merge`. Only the engine and tx resets may cut the batch, and the testbench
  checks that they do.
- `far_end_nak_first 1` makes the egress far end answer the first sending of every record
  batch with NAK, as for a failed check. The results do not change.
- `rx_clock_stop N T` stops the forwarded clock for T microseconds after batch N, with
  `rx_pll_locked` left high. It is modelled like `host_abort N` with status RX_CLOCK_LOST.
  The testbench checks that the end-of-query frame arrives and the engine is idle while
  the clock is stopped (for T of 100 or more), that `STATUS.ready` stays 0 until the clock
  is back, and that `STICKY_STATUS` shows bits 3 and 17.
- `host_poll 1` makes the testbench host read `STATUS` back to back through the query,
  and `first_access M` makes it access the domains of mask M (bit 0 engine, 1 rx, 2 tx,
  3 sram, as in `DOMAIN_RESET`) in the first cycles after their reset ends. Neither changes
  the expected results. With `first_access` bit 3 the sram domain is reset while idle and
  released just before the query's ARM.
- `trace G S P` arms trace capture before the query's ARM with probe group G, trigger
  source S and post-trigger count P, and changes no expected result. The testbench checks
  partition groups (1 to 4) with the switch trigger (2) against its own record of the
  probed signals and fails any other setting.
- `line_error N C L M K` inverts the bits of mask M (bit 0 is `a`, the first on the
  wire) in the 10-bit symbol of lane L at column C of batch N, on its first sending only.
  Column 0 is the start column, 1 the header, 2 the first row, and the trailer is at the
  batch's row count plus 3. K is what the corrupted symbol must decode as at the lane's
  running disparity: `data`, `K28.5`, `K27.7`, `K29.7` or `error` (a code or disparity
  error). The traffic board prints the decode and fails the run on any other. Where the
  mask gives K only at the other running disparity, the board sends one more idle column
  before the batch, which flips the running disparity of every lane. The results do not
  change, and the testbench counts the event like `crc_error` in the lower bounds of
  `RX_CRC_ERRORS` and `RX_NAKS`. The model refuses a column outside the batch and a batch
  that also has `crc_error` or `drop_batch`. A generator with `"values": [V, V]` gives
  every row the value V, which sets the symbols of lanes 4 to 7.
- The usb domain is reset only by the board reset, which resets every domain, so it
  cannot be reset alone at the core boundary. `reset usb N` is accepted by the model as
  having no effect, and the testbench fails a case that applies it.
- Every stimulus `H` line is followed by `W wait`, the query's `LINK_WAIT` in 6 hex
  digits, which the testbench writes before the ARM where the register holds another
  value. An engine reset returns the register to 100,000.
- The link events, timed in engine cycles from the ARM unless stated, and their outcome:
  - `rx_lane_skew L B`: lane L lags by B whole bits (48 to 200), beyond the deskew
    queues, so the rx link never comes up and the query aborts with RX_LINK_WAIT before
    its first commit. `rx_lanes_silent M K` does the same with the lanes of mask M sending
    constant 0 (K = 0) or random data symbols (K = 1), and `rx_lane_failed L` with lane L
    failing the training that the host starts before the ARM. The lane is repaired and
    trained again after the query. With `LINK_WAIT` 0 these queries never end and are
    refused.
  - `rx_board_late C`: the board starts C cycles after the ARM. The rx link is taken to
    come up within 200 cycles of that. If that window ends more than 8 cycles before the
    expiry the query is exact, if it begins more than 8 cycles after it the query aborts
    with RX_LINK_WAIT, and otherwise both are legal: the status file then has the line
    `A` with the abort's figures after the exact query's `S` line.
  - `rx_clock_stop_training U T`: the host starts a training just before the ARM, and the
    forwarded clock stops U microseconds after the ARM (within the training) for T
    microseconds. The query aborts with RX_CLOCK_LOST before its first commit.
  - `tx_receiver_dead 1`: the egress far end takes no batch while its return pair sends
    STATUS. The query aborts with TX_LINK_WAIT after its ingest, no frame reaches the far
    end, and the expected records are the exact output, of which none is received.
  - `host_abort_tx_wait C`, with `tx_receiver_dead`: the host writes ABORT C cycles after
    the first egress batch reached the far end. Well before the expiry, or with
    `LINK_WAIT` 0, the status is HOST_ABORT, well after it TX_LINK_WAIT.
  - `tx_xoff_hold N U`: the far end holds XOFF for U microseconds after N record batches
    and acknowledges what it takes. The results do not change.
  A wait of 1 to 6,875 cycles is refused, because a healthy link may take a training
  of 6,667 cycles to come up after the ARM.
- A spilled row that finds the spill memory full aborts with SPILL_FULL and is not
  counted. `run_query` takes `row_limit` and `spill_capacity` keywords so that both limits
  can be tested at a small size.
