import subprocess
import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]


def run(script):
    return subprocess.run([sys.executable, str(MODEL / script), "--check"], capture_output=True, text=True)


def test_code_package_is_current():
    result = run("gen_code_pkg.py")
    assert result.returncode == 0, result.stderr


def test_cnu_trace_is_current():
    result = run("gen_cnu_vectors.py")
    assert result.returncode == 0, result.stderr


def test_bench_cases_are_current():
    result = run("gen_cases.py")
    assert result.returncode == 0, result.stderr
