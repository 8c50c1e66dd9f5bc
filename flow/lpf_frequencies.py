import re
from pathlib import Path

FREQUENCY = re.compile(r'^FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz\s*;$', re.IGNORECASE)


def read_frequencies(path):
    """Frequency constraints of an LPF file by net or port name, in MHz, and the
    FREQUENCY lines that could not be parsed."""
    found = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip().upper().startswith("FREQUENCY"):
            match = FREQUENCY.match(line.strip())
            if not match:
                errors.append(f"line {number}: unparsed frequency constraint: {line.strip()}")
                continue
            found[match.group(1)] = float(match.group(2))
    return found, errors
