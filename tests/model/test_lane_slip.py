import json

import pytest

from model.groupby_model import Query, check, expand, parse_event, run_query
from rules import batches_of

RX_LINK_WAIT = 12


def test_lane_slip_commits_nothing():
    rows = [(key, key) for key in range(600)]
    result = run_query(Query(7, [1024] * 4, batches_of(rows), [("lane_slip", 0, 68)]))
    assert result.status == RX_LINK_WAIT
    assert result.rows_committed == 0
    assert result.records == []


def test_lane_slip_comes_before_a_later_abort():
    rows = [(key, key) for key in range(600)]
    result = run_query(Query(7, [1024] * 4, batches_of(rows), [("host_abort", 2), ("lane_slip", 3, 68)]))
    assert result.status == RX_LINK_WAIT
    assert result.rows_committed == 0


def test_lane_slip_without_link_wait_is_refused():
    rows = [(key, key) for key in range(600)]
    with pytest.raises(ValueError):
        run_query(Query(7, [1024] * 4, batches_of(rows), [("lane_slip", 0, 68)], link_wait=0))


@pytest.mark.parametrize("event", [("lane_slip", 8, 68), ("lane_slip", 0, 0), ("lane_slip", 0)])
def test_bad_lane_slip_is_refused(event):
    with pytest.raises(ValueError):
        parse_event(event)


def test_lane_slip_passes_through_the_stimulus(tmp_path):
    case = {"queries": [{"query_id": 1, "thresholds": [1024] * 4, "seed": 1,
                         "pools": {"spread": {"keys": 10, "partitions": [0, 1, 2, 3]}},
                         "rows": [{"pool": "spread", "rows": 20}],
                         "events": [["lane_slip", 0, 68]]}]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    expand(str(path), str(tmp_path / "out"))
    lines = (tmp_path / "out" / "stimulus.txt").read_text().splitlines()
    assert "E lane_slip 0 44" in lines
    assert check(str(tmp_path / "out")) == 0
