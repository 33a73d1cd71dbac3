"""Hold check on a small routed SDF: same-edge and opposite-edge register pairs."""
import pathlib
import subprocess
import sys

TOOL = pathlib.Path(__file__).resolve().parents[2] / "tools" / "hold_check.py"


def sdf(launch_edge, clock_to_sink):
    """Two flops on one clock net, the sink's clock arriving clock_to_sink ps after the source's."""
    def flop(name, edge):
        return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY (ABSOLUTE (IOPATH CLK Q (329:362:395) (329:362:395))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) ({edge} CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) ({edge} CLK) (0:0:0) (196:213:231))
    )
  )
"""
    return f"""(DELAYFILE
  (SDFVERSION "3.0")
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clock/Q source/CLK (478:503:529) (478:503:529))
        (INTERCONNECT clock/Q sink/CLK ({478 + clock_to_sink}:{503 + clock_to_sink}:{529 + clock_to_sink})
            ({478 + clock_to_sink}:{503 + clock_to_sink}:{529 + clock_to_sink}))
        (INTERCONNECT source/Q sink/M (443:485:528) (443:485:528))
      )
    )
  )
{flop("source", launch_edge)}{flop("sink", "posedge")})
"""


def run(tmp_path, text):
    path = tmp_path / "routed.sdf"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_edge_skew_fails(tmp_path):
    # 478 + 329 + 443 = 1250 ps arrival against 529 + 550 + 231 = 1310 ps required
    code, out = run(tmp_path, sdf("posedge", 550))
    assert code == 1
    assert "worst slack -60.0 ps, 1 violations" in out


def test_opposite_edge_counts_half_a_period(tmp_path):
    code, out = run(tmp_path, sdf("negedge", 550))
    assert code == 0, out
    assert "worst slack 1974.0 ps, 0 violations" in out


def test_same_edge_without_skew_passes(tmp_path):
    code, out = run(tmp_path, sdf("posedge", 0))
    assert code == 0, out
