import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import clockplan  # noqa: E402

TOP_RTL = "module bamburgh_top"
CLOCKS_LPF = "rtl/top/clocks.lpf"
TOP_LPF = "rtl/top/bamburgh.lpf"


@pytest.fixture(scope="module")
def spec():
    return clockplan.SPEC.read_text()


@pytest.fixture(scope="module")
def rtl():
    return clockplan.rtl_texts(ROOT)


@pytest.fixture(scope="module")
def lpfs():
    return {name: (ROOT / name).read_text() for name in (CLOCKS_LPF, TOP_LPF)}


def edited(text, old, new):
    assert old in text, f"'{old}' not found"
    return text.replace(old, new)


def run_check(spec, rtl, lpfs):
    return clockplan.check(spec, rtl, lpfs, TOP_LPF)


def test_committed_files_pass(spec, rtl, lpfs):
    errors, counts = run_check(spec, rtl, lpfs)
    assert errors == []
    assert counts == {"clocks": 9, "plls": 2, "lines": 17}


# constraint files

@pytest.mark.parametrize("name, old, new, message", [
    (CLOCKS_LPF, '"dp_clk" 120 MHz', '"dp_clk" 108 MHz', "dp_clk 108 MHz, the clocks table says 120 MHz"),
    (TOP_LPF, '"pt_clk" 90 MHz', '"pt_clk" 81 MHz', "pt_clk 81 MHz, the clocks table says 90 MHz"),
    (CLOCKS_LPF, '"adc_l_clk" 120 MHz;', '"adc_l_clk" 120 MHz;\nFREQUENCY NET "eth_clk" 125 MHz;',
     "eth_clk has no row in the clocks table"),
    (TOP_LPF, 'FREQUENCY NET "ctl_clk" 50 MHz;\n', "", "ctl_clk has no FREQUENCY constraint"),
    (TOP_LPF, 'FREQUENCY PORT "ADC_R_DCO_P" 240 MHz;\n', "", "adc_r_eclk has no FREQUENCY constraint"),
    (TOP_LPF, 'FREQUENCY PORT "REF_CLK" 25 MHz;\n', "", "REF_CLK (reference of PLL A and PLL B) has no FREQUENCY"),
    (TOP_LPF, '"REF_CLK" 25 MHz', '"REF_CLK" 27 MHz', "REF_CLK 27 MHz, the clocks section gives 25 MHz"),
    (TOP_LPF, '"ADC_R_DCO_P" 240 MHz', '"ADC_R_DCO_P" 216 MHz', "gives 240 MHz (pin of adc_r_eclk)"),
    (TOP_LPF, '"REF_CLK" 25 MHz;', '"REF_CLK" 25 MHz;\nFREQUENCY PORT "SCK" 4 MHz;',
     "SCK is neither a PLL reference nor a clock pin"),
    (CLOCKS_LPF, '"mac_clk" 125 MHz;', '"mac_clk" 125;', "FREQUENCY statement not understood"),
    (CLOCKS_LPF, '"ctl_clk" 50 MHz;', '"ctl_clk" 50 MHz;\nFREQUENCY NET "ctl_clk" 50 MHz;', "constrained again"),
])
def test_lpf_rejects(spec, rtl, lpfs, name, old, new, message):
    changed = dict(lpfs, **{name: edited(lpfs[name], old, new)})
    errors, _ = run_check(spec, rtl, changed)
    assert any(message in error for error in errors), errors


# PLLs and dividers of the RTL

def rtl_edited(rtl, old, new):
    hits = [index for index, text in enumerate(rtl) if old in text]
    assert len(hits) == 1, f"'{old}' found in {len(hits)} files"
    changed = list(rtl)
    changed[hits[0]] = changed[hits[0]].replace(old, new, 1)
    return changed


@pytest.mark.parametrize("old, new, message", [
    (".CLKI_DIV(5), .CLKFB_DIV(24)", ".CLKI_DIV(5), .CLKFB_DIV(23)", "CLKFB_DIV 23, the PLL table says 24"),
    (".CLKI_DIV(5), .CLKFB_DIV(24)", ".CLKI_DIV(5), .CLKFB_DIV(23)", "dp_clk at 115 MHz, the clocks table says 120"),
    (".CLKOS_DIV(6), .CLKOS2_DIV(15)", ".CLKOS_DIV(6), .CLKOS2_DIV(16)", "CLKOS2_DIV 16, the PLL table says 15"),
    (".CLKOS_FPHASE(4)", ".CLKOS_FPHASE(3)", "mac_txc is 82.5 degrees after mac_clk, the clocks table says 90"),
    (".CLKOP_CPHASE(5), .CLKOS_CPHASE(7)", ".CLKOP_CPHASE(5), .CLKOS_CPHASE(6)", "pt_clk is shifted 315 degrees"),
    (".CLKOP(dp_clk), .CLKOS(pt_clk)", ".CLKOP(pt_clk), .CLKOS(dp_clk)", "CLKOP drives pt_clk, the PLL table says dp_clk"),
    ('.CLKOS2_ENABLE("ENABLED"),', "", "CLKOS2 is not enabled or not connected"),
    (".FEEDBK_PATH(\"CLKOP\")\n    ) pll_a", ".FEEDBK_PATH(\"CLKOS\")\n    ) pll_a", "feedback from CLKOS"),
    ('CLKDIVF #(.DIV("2.0"))', 'CLKDIVF #(.DIV("4.0"))', "adc_l_clk divided by 4, the clocks table gives CLKDIVF, divide by 2"),
    (") pll_b (", ") pll_c (", "no column for PLL C"),
])
def test_rtl_rejects(spec, rtl, lpfs, old, new, message):
    errors, _ = run_check(spec, rtl_edited(rtl, old, new), lpfs)
    assert any(message in error for error in errors), errors


# tables of the clocks section

@pytest.mark.parametrize("old, new, message", [
    ("     - PLL A CLKOS\n", "     - PLL A, second output\n", "row of pt_clk not understood"),
    ("     - 125 MHz, 90 degrees after mac_clk", "     - 125 MHz, a quarter period after mac_clk",
     "row of mac_txc not understood"),
    ("   * - ctl_clk\n     - 50 MHz\n", "   * - ctl_clock\n     - 50 MHz\n", "RTL clock ctl_clk has no row"),
    ("   * - ctl_clk\n     - 50 MHz\n", "   * - ctl_clock\n     - 50 MHz\n", "ctl_clock is not a clock of the RTL"),
    ("     - 6 (dp_clk 120 MHz)\n", "     - 6 (dp_clk 108 MHz)\n", "gives dp_clk 120 MHz, the table says 108 MHz"),
    ("     - 8 (pt_clk 90 MHz)\n", "     - 8, pt_clk\n", "is not a divider with its clock"),
    ("   * - VCO\n     - 720 MHz", "   * - VCO\n     - 700 MHz", "VCO of 720 MHz, the table says 700 MHz"),
    ("   * - Phase detector\n     - 5 MHz", "   * - Phase detector\n     - 6 MHz", "references of"),
    ("   * - VCO\n", "   * - Lock time\n     - 1 ms\n     - 1 ms\n     - 1 ms\n   * - VCO\n",
     "row 'Lock time' not understood"),
    ("     - 120 MHz\n     - PLL A CLKOP", "     - 108 MHz\n     - PLL A CLKOP", "the clocks table says 108 MHz"),
    ("     - PLL A CLKOP\n", "     - PLL A CLKOS2\n", "dp_clk on CLKOP, the clocks table gives PLL A CLKOS2"),
    ("     - DCO pin, ECLKSYNCB", "     - FCO pin, ECLKSYNCB", "comes from ADC_L_DCO_P, the clocks table gives FCO pin"),
    ("     - PLL B, both grades", "     - PLL B, grade 6", "no column for PLL B at grade 8"),
])
def test_spec_rejects(spec, rtl, lpfs, old, new, message):
    errors, _ = run_check(edited(spec, old, new), rtl, lpfs)
    assert any(message in error for error in errors), errors


def test_missing_table_fails(spec, rtl, lpfs):
    with pytest.raises(clockplan.ClockError, match="no table 'PLL settings'"):
        run_check(edited(spec, ".. list-table:: PLL settings", ".. list-table:: PLL"), rtl, lpfs)


def test_command_line(tmp_path, lpfs):
    bad = tmp_path / "clocks.lpf"
    bad.write_text(edited(lpfs[CLOCKS_LPF], '"dp_clk" 120 MHz', '"dp_clk" 108 MHz'))
    tool = [sys.executable, str(ROOT / "tools" / "clockplan.py"), "check"]
    good = subprocess.run(tool + ["--complete", str(ROOT / TOP_LPF), str(ROOT / CLOCKS_LPF)],
                          capture_output=True, text=True)
    assert good.returncode == 0, good.stderr
    wrong = subprocess.run(tool + ["--complete", str(ROOT / TOP_LPF), str(bad)], capture_output=True, text=True)
    assert wrong.returncode == 1 and "dp_clk 108 MHz" in wrong.stderr
    missing = subprocess.run(tool + [str(tmp_path / "none.lpf")], capture_output=True, text=True)
    assert missing.returncode == 2
