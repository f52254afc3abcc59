import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))


@pytest.fixture(scope="session")
def generated():
    import gen_cases
    return gen_cases.generate()
