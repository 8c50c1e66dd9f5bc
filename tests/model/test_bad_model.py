import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
MUTATIONS = ["signed_key_order", "sum_32_bit", "last_record_lost", "switch_row_late",
             "set_full_unreported", "abort_unreported", "partial_run_uncounted", "causes_swapped",
             "stash_slots_shifted", "key_difference_carried", "second_hash_changed"]


@pytest.mark.parametrize("mutation", MUTATIONS)
def test_suite_fails_on_a_bad_model(mutation):
    # the model's results are altered after the run, and the other tests must catch it
    environment = dict(os.environ, BAD_MODEL=mutation,
                       PYTHONPATH=os.pathsep.join([str(REPOSITORY), str(HERE)]))
    command = [sys.executable, "-m", "pytest", "-q", "-x", "-p", "bad_model_plugin",
               "-p", "no:cacheprovider", str(HERE),
               "--ignore", str(HERE / "test_bad_model.py"),
               "--ignore", str(HERE / "test_spill.py"),
               "--ignore", str(HERE / "test_set_full_spill.py")]
    completed = subprocess.run(command, cwd=REPOSITORY, env=environment,
                               capture_output=True, text=True, timeout=300)
    assert completed.returncode == 1, completed.stdout[-2000:] + completed.stderr[-2000:]
