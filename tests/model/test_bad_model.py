import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
MUTATIONS = ["signed_key_order", "sum_32_bit", "last_record_lost", "switch_row_late",
             "set_full_unreported", "abort_unreported", "partial_run_uncounted", "causes_swapped",
             "stash_slots_shifted", "key_difference_carried", "first_hash_changed", "second_hash_changed",
             "having_unsigned", "having_count_sign_extended", "having_operator_off_by_one",
             "having_difference_sign", "groups_filtered_lost", "having_settings_unreported",
             "link_wait_cause_order", "host_abort_lost_to_tx_wait", "rx_wait_abort_commits", "rx_wait_no_allowance"]


def run_suite(mutation, extra):
    # the model's results are altered after the run, and the other tests must catch it
    environment = dict(os.environ, BAD_MODEL=mutation,
                       PYTHONPATH=os.pathsep.join([str(REPOSITORY), str(HERE)]))
    command = [sys.executable, "-m", "pytest", "-q", "-rf", "-p", "bad_model_plugin",
               "-p", "no:cacheprovider", str(HERE),
               "--ignore", str(HERE / "test_bad_model.py"),
               "--ignore", str(HERE / "test_spill.py"),
               "--ignore", str(HERE / "test_set_full_spill.py")] + extra
    return subprocess.run(command, cwd=REPOSITORY, env=environment,
                          capture_output=True, text=True, timeout=300)


@pytest.fixture(scope="module")
def failing_without_mutation():
    # tests that fail on the unaltered model are listed misses; they cannot catch a fault
    completed = run_suite("", [])
    assert completed.returncode in (0, 1), completed.stdout[-2000:] + completed.stderr[-2000:]
    return [line.split()[1] for line in completed.stdout.splitlines() if line.startswith("FAILED ")]


@pytest.mark.parametrize("mutation", MUTATIONS)
def test_suite_fails_on_a_bad_model(mutation, failing_without_mutation):
    extra = ["-x"] + [argument for test in failing_without_mutation for argument in ("--deselect", test)]
    completed = run_suite(mutation, extra)
    assert completed.returncode == 1, completed.stdout[-2000:] + completed.stderr[-2000:]
