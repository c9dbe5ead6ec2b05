import math
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def test_model_checks():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "check_model.py")],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr


def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True, text=True, timeout=300)
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_restart():
    sys.path.insert(0, str(ROOT / "model"))
    from csi_model import CONFIG, FIELD_N, FIELD_RESTART, PILOT, CsiModel, Link

    def config(model, field, value):
        return model.beat(CONFIG, 0, (field << 16) | value)

    pilots = [0x12345678, 0x7FFF8000, 0x0F00F100, 0xC0004000, 0x23451234, 0x00010001]
    trained = CsiModel()
    for data in pilots:
        for link in (5, 6):
            trained.beat(PILOT, link, data)
    other = trained.links[6].row()
    assert trained.links[5].row() != Link().row()

    # restart and then a pilot equals a fresh link's first pilot
    assert config(trained, FIELD_RESTART, 5) == []
    assert trained.links[5].row() == Link().row()
    assert trained.links[5].history == Link().history
    fresh = CsiModel()
    assert trained.beat(PILOT, 5, pilots[0]) == fresh.beat(PILOT, 5, pilots[0])
    assert trained.links[5].row() == fresh.links[5].row()
    assert trained.links[6].row() == other
    assert (trained.m, trained.horizon, trained.link_count) == (fresh.m, fresh.horizon, fresh.link_count)

    # values at and above N are dropped
    config(trained, FIELD_N, 6)
    before = [link.row() for link in trained.links]
    for value in (6, 7, 255, 256, 0xFFFF):
        assert config(trained, FIELD_RESTART, value) == []
    assert [link.row() for link in trained.links] == before
    assert trained.link_count == 6
    config(trained, FIELD_RESTART, 5)
    assert trained.links[5].row() == Link().row()
    assert trained.links[6].row() == other


def test_m_clamp():
    sys.path.insert(0, str(ROOT / "model"))
    from csi_model import CONFIG, FIELD_M, PILOT, CsiModel, pack

    # a path rotating by 0.3 rad per pilot at about -10 dBFS
    pilots = [pack((round(10000 * math.cos(0.3 * n)), round(10000 * math.sin(0.3 * n)))) for n in range(8)]
    clamped = {0: 3, 1: 3, 2: 3, 3: 3, 7: 7, 8: 7, 0x8000: 7, 0xFFFF: 7}
    for value, m in clamped.items():
        # start from m = 5 so that every word changes m
        models = []
        for word in (value, m, 5):
            model = CsiModel()
            model.beat(CONFIG, 0, (FIELD_M << 16) | 5)
            for data in pilots[:-1]:
                model.beat(PILOT, 9, data)
            assert model.beat(CONFIG, 0x5A, (FIELD_M << 16) | word) == []
            models.append(model)
        clamp, direct, unchanged = models
        assert clamp.m == m, hex(value)
        assert (clamp.horizon, clamp.link_count) == (4, 256)
        outputs = [model.beat(PILOT, 9, pilots[-1]) for model in models]
        assert outputs[0] == outputs[1], hex(value)
        assert clamp.links[9].row() == direct.links[9].row(), hex(value)
        assert clamp.links[9].row() != unchanged.links[9].row(), hex(value)
