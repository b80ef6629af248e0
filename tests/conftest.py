import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = Path(__file__).resolve().parent / "cases"

# The unit helpers and the package are imported by plain name, whatever the import mode.
for folder in (ROOT, ROOT / "tests" / "unit"):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))


def pytest_configure(config):
    config.addinivalue_line("markers", "integration: needs OpenROAD and a routed design")


@pytest.fixture
def cases():
    return CASES
