import json
import random
from pathlib import Path

import pytest

import model.groupby_model as groupby_model
from model.groupby_model import Query, check, expand, queries_from_case, run_query
from rules import HOST_ABORT, NONE, OK, batches_of, exact_records

CASES = Path(__file__).resolve().parents[1] / "cases"

RX_LINK_LOST = 2
RX_CLOCK_LOST = 3
TX_LINK_LOST = 10
DOMAIN_RESET = 11
RX_LINK_WAIT = 12
TX_LINK_WAIT = 13
WAIT_RESET = 100_000
ALLOWANCE = 8

# the order of causes seen in one cycle
ORDER = [HOST_ABORT, RX_CLOCK_LOST, DOMAIN_RESET, 2, 4, 5, 6, 7, 8, 9, 10, RX_LINK_WAIT, TX_LINK_WAIT]


def rows_of(seed, count=600, keys=150):
    generator = random.Random(seed)
    pool = [generator.getrandbits(32) for _ in range(keys)]
    return [(generator.choice(pool), generator.randrange(-5000, 5000)) for _ in range(count)]


def result_of(events, link_wait=WAIT_RESET, rows=None, batch_rows=64):
    rows = rows_of(3) if rows is None else rows
    return rows, run_query(Query(9, [1024] * 4, batches_of(rows, batch_rows), list(events), link_wait=link_wait))


def records_of(result):
    return [tuple(record) for record in result.records]


# ORDER OF CAUSES
@pytest.mark.parametrize("other", [c for c in ORDER if c not in (RX_LINK_WAIT, TX_LINK_WAIT)])
@pytest.mark.parametrize("expiry", [RX_LINK_WAIT, TX_LINK_WAIT])
def test_any_other_cause_in_the_expiry_cycle_is_recorded(expiry, other):
    assert groupby_model.first_cause([expiry, other]) == other
    assert groupby_model.first_cause([other, expiry]) == other


def test_rx_wait_is_recorded_ahead_of_the_tx_wait():
    assert groupby_model.first_cause([TX_LINK_WAIT, RX_LINK_WAIT]) == RX_LINK_WAIT


def test_order_of_all_causes():
    remaining = list(range(1, 14))
    recorded = []
    while remaining:
        cause = groupby_model.first_cause(remaining)
        recorded.append(cause)
        remaining.remove(cause)
    assert recorded == ORDER


def test_no_cause_records_nothing():
    assert groupby_model.first_cause([]) == OK


# RX WAIT
@pytest.mark.parametrize("event", [("rx_lane_skew", 5, 70), ("rx_lanes_silent", 0xFF, 1),
                                   ("rx_lanes_silent", 0x24, 0), ("rx_lane_failed", 3)])
def test_link_that_never_comes_up_aborts_with_no_row(event):
    rows, result = result_of([event])
    assert result.status == RX_LINK_WAIT
    assert (result.rows_committed, result.rows_spilled, result.runs) == (0, 0, 0)
    assert result.records == [] and result.merge_records == [] and result.groups_filtered == 0
    assert all(p.switch_row == NONE and p.first_set_full is None for p in result.partitions)
    assert not result.ingest_complete


@pytest.mark.parametrize("event", [("rx_lane_skew", 5, 70), ("rx_lanes_silent", 0xFF, 1), ("rx_lane_failed", 3)])
def test_link_that_never_comes_up_with_the_waits_off_never_ends(event):
    with pytest.raises(ValueError):
        result_of([event], link_wait=0)


@pytest.mark.parametrize("bits", [10, 40, 47, 201])
def test_lane_lag_within_the_deskew_or_out_of_range_is_refused(bits):
    with pytest.raises(ValueError):
        result_of([("rx_lane_skew", 5, bits)])


def test_board_starting_well_inside_the_wait_gives_exact_results():
    wait = 10_000
    start = wait - groupby_model.BOARD_START_CYCLES - ALLOWANCE - 1
    rows, result = result_of([("rx_board_late", start)], link_wait=wait)
    assert result.status == OK
    assert records_of(result) == exact_records(rows)
    assert result.alternative is None


def test_board_starting_after_the_expiry_aborts():
    rows, result = result_of([("rx_board_late", 10_000 + ALLOWANCE + 1)], link_wait=10_000)
    assert result.status == RX_LINK_WAIT
    assert result.rows_committed == 0 and result.records == []


@pytest.mark.parametrize("offset", range(-ALLOWANCE, ALLOWANCE + 1, 4))
def test_board_next_to_the_expiry_allows_both_outcomes(offset):
    wait = 10_000
    rows, result = result_of([("rx_board_late", wait + offset)], link_wait=wait)
    assert result.status == OK
    assert records_of(result) == exact_records(rows)
    assert result.alternative == (RX_LINK_WAIT, 0, 0, 0, 0, 0)


@pytest.mark.parametrize("up, outcome", [(9_991, "exact"), (9_992, "either"), (10_000, "either"),
                                         (10_008, "either"), (10_009, "abort"), (None, "abort")])
def test_outcome_window_around_the_expiry(up, outcome):
    assert groupby_model.rx_wait_outcome(10_000, up, up) == outcome


def test_outcome_of_a_link_up_window_that_reaches_the_expiry():
    assert groupby_model.rx_wait_outcome(10_000, 9_000, 9_991) == "exact"
    assert groupby_model.rx_wait_outcome(10_000, 9_000, 9_992) == "either"
    assert groupby_model.rx_wait_outcome(10_000, 10_009, 11_000) == "abort"


def test_wait_of_zero_lets_a_late_board_run():
    rows, result = result_of([("rx_board_late", 3 * WAIT_RESET)], link_wait=0)
    assert result.status == OK
    assert records_of(result) == exact_records(rows)
    assert result.alternative is None


def test_late_board_next_to_the_expiry_needs_a_first_batch_that_commits_late():
    with pytest.raises(ValueError):
        result_of([("rx_board_late", 10_000)], link_wait=10_000, batch_rows=8)


def test_clock_stop_in_the_training_is_clock_loss_whatever_the_wait():
    for wait in (0, 7_000, WAIT_RESET):
        _rows, result = result_of([("rx_clock_stop_training", 40, 200)], link_wait=wait)
        assert result.status == RX_CLOCK_LOST
        assert result.rows_committed == 0 and result.records == []


@pytest.mark.parametrize("microseconds", [0, 100, 130])
def test_clock_stop_outside_the_training_is_refused(microseconds):
    with pytest.raises(ValueError):
        result_of([("rx_clock_stop_training", microseconds, 200)])


@pytest.mark.parametrize("wait", [1, 1_000, 6_667])
def test_wait_shorter_than_a_training_is_refused(wait):
    with pytest.raises(ValueError):
        result_of([], link_wait=wait)


def test_wait_beyond_24_bits_is_refused():
    with pytest.raises(ValueError):
        result_of([], link_wait=2**24)


def test_healthy_link_is_untouched_by_the_wait():
    for wait in (0, 7_000, WAIT_RESET, 2**24 - 1):
        rows, result = result_of([], link_wait=wait)
        assert result.status == OK
        assert records_of(result) == exact_records(rows)


# TX WAIT
def test_dead_receiver_aborts_after_a_complete_ingest():
    rows, result = result_of([("tx_receiver_dead", 1)], link_wait=10_000)
    assert result.status == TX_LINK_WAIT
    assert result.ingest_complete
    assert result.rows_committed == len(rows)
    assert result.records == []
    assert [tuple(r) for r in result.merge_records] == exact_records(rows)


def test_dead_receiver_of_a_query_without_records_aborts_on_its_frame():
    _rows, result = result_of([("tx_receiver_dead", 1)], link_wait=10_000, rows=[])
    assert result.status == TX_LINK_WAIT
    assert result.merge_records == []


def test_dead_receiver_with_the_waits_off_never_ends():
    with pytest.raises(ValueError):
        result_of([("tx_receiver_dead", 1)], link_wait=0)


@pytest.mark.parametrize("wait", [0, 20_000, WAIT_RESET])
def test_host_abort_during_a_tx_wait_is_kept(wait):
    rows, result = result_of([("tx_receiver_dead", 1), ("host_abort_tx_wait", 5_000)], link_wait=wait)
    assert result.status == HOST_ABORT
    assert result.rows_committed == len(rows)
    assert [tuple(r) for r in result.merge_records] == exact_records(rows)


def test_host_abort_after_the_expiry_finds_the_tx_wait_cause():
    _rows, result = result_of([("tx_receiver_dead", 1), ("host_abort_tx_wait", 20_009)], link_wait=20_000)
    assert result.status == TX_LINK_WAIT


def test_host_abort_next_to_the_expiry_is_refused():
    with pytest.raises(ValueError):
        result_of([("tx_receiver_dead", 1), ("host_abort_tx_wait", 19_900)], link_wait=20_000)


def test_host_abort_needs_a_running_tx_wait():
    with pytest.raises(ValueError):
        result_of([("host_abort_tx_wait", 5_000)], link_wait=20_000)


def test_xoff_hold_longer_than_the_wait_changes_nothing():
    rows, result = result_of([("tx_xoff_hold", 1, 300)], link_wait=10_000, rows=rows_of(5, 2400, 600))
    assert result.status == OK
    assert records_of(result) == exact_records(rows)


def test_xoff_hold_that_never_starts_is_refused():
    with pytest.raises(ValueError):
        result_of([("tx_xoff_hold", 50, 300)], link_wait=10_000)


def test_earlier_abort_in_the_ingest_comes_before_the_tx_wait():
    _rows, result = result_of([("tx_receiver_dead", 1), ("host_abort", 2)], link_wait=10_000)
    assert result.status == HOST_ABORT
    assert not result.ingest_complete


def test_rx_link_event_with_an_event_that_needs_the_link_is_refused():
    with pytest.raises(ValueError):
        result_of([("rx_lane_failed", 3), ("host_abort", 2)])


# STIMULUS AND CASES
def test_link_wait_goes_through_the_stimulus(tmp_path):
    case = {"queries": [{"query_id": 1, "thresholds": [1024] * 4, "seed": 1, "link_wait": 12_345,
                         "pools": {"spread": {"keys": 10}}, "rows": [{"pool": "spread", "rows": 40}],
                         "events": [["rx_board_late", 9_000]]},
                        {"query_id": 2, "thresholds": [1024] * 4, "seed": 2,
                         "pools": {"spread": {"keys": 10}}, "rows": [{"pool": "spread", "rows": 40}]}]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    expand(str(path), str(tmp_path / "out"))
    lines = (tmp_path / "out" / "stimulus.txt").read_text().splitlines()
    assert lines[2] == "W 003039" and "E rx_board_late 2328" in lines
    assert "W 0186a0" in lines
    assert check(str(tmp_path / "out")) == 0


def test_alternative_outcome_goes_into_the_status_file(tmp_path):
    case = {"queries": [{"query_id": 3, "thresholds": [1024] * 4, "seed": 1, "link_wait": 10_000,
                         "batch_rows": 64, "pools": {"spread": {"keys": 30}}, "rows": [{"pool": "spread", "rows": 200}],
                         "events": [["rx_board_late", 9_990]]}]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    expand(str(path), str(tmp_path / "out"))
    lines = (tmp_path / "out" / "expected_status.txt").read_text().splitlines()
    assert lines[1].startswith("S 00 000000c8")
    assert lines[2] == "A 0c 00000000 00000000 00000000 00000000 00000000"
    assert check(str(tmp_path / "out")) == 0


def link_wait_cases():
    return sorted(CASES.glob("link_wait_*.json"))


def expected_statuses(spec):
    # what the Specification's section "Link waits" decides for each query of a case
    events = {event[0] for event in spec.get("events", [])}
    if events & {"rx_lane_skew", "rx_lanes_silent", "rx_lane_failed"}:
        return RX_LINK_WAIT
    if "rx_clock_stop_training" in events:
        return RX_CLOCK_LOST
    if "host_abort_tx_wait" in events:
        return HOST_ABORT
    if "tx_receiver_dead" in events:
        return TX_LINK_WAIT
    return OK


def test_every_finding_of_the_link_waits_has_its_case():
    names = {path.stem for path in link_wait_cases()}
    assert names == {"link_wait_rx_skew", "link_wait_rx_silent", "link_wait_failed_lane",
                     "link_wait_clock_stop_training", "link_wait_rx_late", "link_wait_rx_edge",
                     "link_wait_tx_dead_receiver", "link_wait_tx_xoff", "link_wait_tx_host_abort",
                     "link_wait_off_late_board"}


@pytest.mark.parametrize("path", link_wait_cases(), ids=lambda path: path.stem)
def test_case_records_and_status(path):
    case = json.loads(path.read_text())
    for spec, query in zip(case["queries"], queries_from_case(case)):
        rows = [row for batch in query.batches for row in batch]
        result = run_query(query)
        status = expected_statuses(spec)
        assert result.status == status, spec["query_id"]
        if status in (RX_LINK_WAIT, RX_CLOCK_LOST):
            assert (result.rows_committed, result.rows_spilled, result.runs, result.records) == (0, 0, 0, [])
        elif status != OK:
            assert result.rows_committed == len(rows) and result.records == []
            assert [tuple(r) for r in result.merge_records] == exact_records(rows)
        else:
            assert records_of(result) == exact_records(rows)
        late = [event for event in spec.get("events", []) if event[0] == "rx_board_late"]
        near = late and query.link_wait and abs(late[0][1] - query.link_wait) <= groupby_model.BOARD_START_CYCLES
        assert (result.alternative is not None) == bool(near)


def test_reset_cases_use_the_reset_wait():
    for name in ("link_wait_rx_skew", "link_wait_rx_silent"):
        case = json.loads((CASES / f"{name}.json").read_text())
        assert queries_from_case(case)[0].link_wait == WAIT_RESET


def test_off_case_starts_later_than_the_reset_wait():
    case = json.loads((CASES / "link_wait_off_late_board.json").read_text())
    query = queries_from_case(case)[0]
    assert query.link_wait == 0
    assert [e for e in query.events if e[0] == "rx_board_late"][0][1] > WAIT_RESET
