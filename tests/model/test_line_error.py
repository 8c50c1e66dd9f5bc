import json

import pytest

from model.groupby_model import Query, check, expand, generate_rows, parse_event, run_query
from rules import OK, batches_of, exact_records


def full_batches(count=6):
    rows = [(key, 0x7676_7676) for key in range(256 * count)]
    return rows, batches_of(rows)


@pytest.mark.parametrize("event", [
    ("line_error", 4, 100, 5, 0x200, "data"),
    ("line_error", 4, 259, 6, 0x200, "data"),
    ("line_error", 2, 50, 1, 0x200, "K29.7"),
    ("line_error", 0, 0, 3, 0x001, "error"),
])
def test_line_error_changes_nothing(event):
    rows, batches = full_batches()
    result = run_query(Query(9, [1024] * 4, batches, [event]))
    assert result.status == OK
    assert result.rows_committed == len(rows)
    assert [tuple(record) for record in result.records] == exact_records(rows)


@pytest.mark.parametrize("event", [
    ("line_error", 1, 2, 8, 0x200, "data"),
    ("line_error", 1, 2, 0, 0, "data"),
    ("line_error", 1, 2, 0, 0x400, "data"),
    ("line_error", 1, 260, 0, 0x200, "data"),
    ("line_error", 1, 2, 0, 0x200, "K28.1"),
    ("line_error", 1, 2, 0, 0x200),
])
def test_bad_line_error_is_refused(event):
    with pytest.raises(ValueError):
        parse_event(event)


@pytest.mark.parametrize("events", [
    [("line_error", 6, 2, 0, 0x200, "data")],
    [("line_error", 5, 104, 0, 0x200, "data")],
    [("line_error", 2, 2, 0, 0x200, "data"), ("crc_error", 2)],
    [("line_error", 2, 2, 0, 0x200, "data"), ("drop_batch", 2)],
])
def test_line_error_outside_its_batch_is_refused(events):
    _rows, batches = full_batches()
    batches[5] = batches[5][:100]
    with pytest.raises(ValueError):
        run_query(Query(9, [1024] * 4, batches, events))


def test_one_value_for_every_row():
    spec = {"pools": {"spread": {"keys": 50}},
            "rows": [{"pool": "spread", "rows": 300, "order": "random", "values": ["0x73737373", "0x73737373"]}]}
    rows = generate_rows(spec, 4)
    assert len(rows) == 300
    assert {value for _key, value in rows} == {0x7373_7373}


def test_line_error_passes_through_the_stimulus(tmp_path):
    case = {"queries": [{"query_id": 1, "thresholds": [1024] * 4, "seed": 1,
                         "pools": {"spread": {"keys": 10, "partitions": [0, 1, 2, 3]}},
                         "rows": [{"pool": "spread", "rows": 600, "values": ["0x76767676", "0x76767676"]}],
                         "events": [["line_error", 1, 100, 5, "0x200", "data"],
                                    ["line_error", 2, 91, 1, "0x200", "K29.7"]]}]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    expand(str(path), str(tmp_path / "out"))
    lines = (tmp_path / "out" / "stimulus.txt").read_text().splitlines()
    assert "E line_error 1 64 5 200 data" in lines
    assert "E line_error 2 5b 1 200 K29.7" in lines
    assert check(str(tmp_path / "out")) == 0
