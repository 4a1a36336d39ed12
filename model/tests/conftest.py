import pathlib
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parents[1]
REPOSITORY = MODEL.parent
sys.path.insert(0, str(MODEL))
sys.path.insert(0, str(MODEL / "tests"))


@pytest.fixture
def cases():
    return REPOSITORY / "tests" / "cases"


@pytest.fixture
def scratch(tmp_path):
    build = REPOSITORY / "build"
    if build.is_dir():
        folder = build / "model" / "pytest"
        folder.mkdir(parents=True, exist_ok=True)
        return folder
    return tmp_path
