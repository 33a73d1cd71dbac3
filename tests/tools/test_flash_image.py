"""tools/flash_image.py on flash images that ecppack and ecpmulti build from small written configurations."""
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

from flash_image import jump_page  # noqa: E402

TOOL = ROOT / "tools" / "flash_image.py"
# the flow's layout, with its assumed board figures (flash size, SPI mode, clock)
FLASH_MBIT = 128
FLASH_BYTES = FLASH_MBIT * 1024 * 1024 // 8
GOLDEN = 0x800000
UPGRADE_USERCODE = 0x00020300
RELEASE_USERCODE = 0x00010000
PACK = ["--spimode", "qspi", "--freq", "38.8"]


def tool(name):
    path = shutil.which(name)
    if not path:
        pytest.fail(f"{name} is not installed, so the flash image cannot be built")
    return path


def design(path, lut, ebr, step):
    """A text configuration with one LUT and one initialised block RAM, enough to tell two images apart."""
    lines = [".device LFE5U-85F", "", ".comment Part: LFE5U-85F-8CABGA756", "",
             ".tile R2C2:PLC2", f"word: SLICEA.K0.INIT {lut}", "", f".bram_init {ebr}"]
    values = [f"{(index * step) % 512:03x}" for index in range(2048)]
    lines += [" ".join(values[row:row + 8]) for row in range(0, 2048, 8)]
    path.write_text("\n".join(lines) + "\n")
    return path


def pack(config, usercode, bit, *extra):
    subprocess.run([tool("ecppack"), "--usercode", str(usercode), *PACK, *extra, str(config), "--bit", str(bit)],
                   check=True, capture_output=True)
    return bit


def assemble(primary, golden, address, image):
    subprocess.run([tool("ecpmulti"), "--flashsize", str(FLASH_MBIT), "--input", str(primary), "--input", str(golden),
                    "--address", hex(address), "--output", str(image)], check=True, capture_output=True)
    subprocess.run([sys.executable, TOOL, "jump", str(image), "--flash-size", str(FLASH_MBIT),
                    "--golden-address", hex(address)], check=True, capture_output=True)
    return image


def check(image, primary, golden, address=GOLDEN, primary_usercode=UPGRADE_USERCODE, extra=(), env=None):
    result = subprocess.run([sys.executable, TOOL, "check", str(image), "--flash-size", str(FLASH_MBIT),
                             "--primary", str(primary), "--primary-usercode", hex(primary_usercode),
                             "--golden", str(golden), "--golden-address", hex(address),
                             "--golden-usercode", hex(RELEASE_USERCODE), *extra],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def build(tmp_path_factory):
    folder = tmp_path_factory.mktemp("flash")
    upgrade = design(folder / "upgrade.config", "1010101010101010", 0, 7)
    release = design(folder / "release.config", "0110100110010110", 1, 5)
    files = {
        "folder": folder,
        "upgrade": pack(upgrade, UPGRADE_USERCODE, folder / "upgrade.bit"),
        "release": pack(release, RELEASE_USERCODE, folder / "release.bit"),
        "upgrade_as_release": pack(upgrade, RELEASE_USERCODE, folder / "upgrade_as_release.bit"),
        "compressed": pack(upgrade, UPGRADE_USERCODE, folder / "compressed.bit", "--compress"),
    }
    files["image"] = assemble(files["upgrade"], files["release"], GOLDEN, folder / "image.bin")
    return files


def test_good_image(build):
    code, out = check(build["image"], build["upgrade"], build["release"])
    assert code == 0, out
    assert "flash image check: passed" in out
    lines = out.splitlines()
    assert lines[1].split()[0:2] == ["0x000000", str(256 + os.path.getsize(build["upgrade"]) - 8)]
    assert "0x00020300  0x41113043  primary, boots first, next boot 0x800000" in lines[1]
    assert "0x00010000  0x41113043  golden, loaded when the primary fails, next boot 0x000000" in lines[2]
    assert lines[3].startswith("0xffff00") and lines[3].endswith("jump to 0x800000")
    assert "configuration clock 38.8 MHz" in out


def test_images_swapped(build, tmp_path):
    image = assemble(build["release"], build["upgrade"], GOLDEN, tmp_path / "swapped.bin")
    code, out = check(image, build["upgrade"], build["release"])
    assert code == 1
    assert "FAIL primary: USERCODE 0x00010000 in flash where 0x00020300 is due" in out
    assert "FAIL golden: USERCODE 0x00020300 in flash where 0x00010000 is due" in out
    assert "FAIL primary: flash differs from upgrade.bit as ecpmulti writes it" in out


def test_golden_truncated_in_flash(build, tmp_path):
    image = tmp_path / "truncated.bin"
    image.write_bytes(build["image"].read_bytes()[:GOLDEN + 1_000_000])
    code, out = check(image, build["upgrade"], build["release"])
    assert code == 1
    assert "FAIL golden at 0x800000: bitstream ends early" in out
    assert "FAIL jump page: image ends at" in out


def test_packed_golden_truncated(build, tmp_path):
    golden = tmp_path / "release.bit"
    golden.write_bytes(build["release"].read_bytes()[:-500])
    code, out = check(build["image"], build["upgrade"], golden)
    assert code == 1
    assert "FAIL golden release.bit: bitstream ends early" in out


def test_wrong_golden_address(build, tmp_path):
    image = assemble(build["upgrade"], build["release"], 0x400000, tmp_path / "moved.bin")
    code, out = check(image, build["upgrade"], build["release"])
    assert code == 1
    assert "FAIL primary: next boot address 0x400000 where 0x800000 is due" in out
    assert "FAIL golden at 0x800000: no bitstream header" in out
    assert "FAIL jump page points to 0x400000 where the golden image is at 0x800000" in out


def test_jump_page_to_wrong_address(build, tmp_path):
    image = tmp_path / "jump.bin"
    image.write_bytes(build["image"].read_bytes()[:FLASH_BYTES - 256].rstrip(b"\xff"))
    subprocess.run([sys.executable, TOOL, "jump", str(image), "--flash-size", str(FLASH_MBIT),
                    "--golden-address", "0x400000"], check=True, capture_output=True)
    code, out = check(image, build["upgrade"], build["release"])
    assert code == 1
    assert out.count("FAIL") == 1 and "FAIL jump page points to 0x400000" in out


def test_wrong_usercode(build, tmp_path):
    image = assemble(build["upgrade_as_release"], build["release"], GOLDEN, tmp_path / "usercode.bin")
    code, out = check(image, build["upgrade_as_release"], build["release"])
    assert code == 1
    assert "FAIL primary upgrade_as_release.bit: USERCODE 0x00010000 where 0x00020300 is due" in out
    assert "FAIL primary: USERCODE 0x00010000 in flash where 0x00020300 is due" in out
    code, out = check(build["image"], build["upgrade"], build["release"], primary_usercode=RELEASE_USERCODE)
    assert code == 1 and "a host cannot tell them apart" in out


def test_one_configuration_bit_changed(build, tmp_path):
    data = bytearray(build["image"].read_bytes())
    data[GOLDEN + 0x100000] ^= 0x04
    image = tmp_path / "flipped.bin"
    image.write_bytes(bytes(data))
    code, out = check(image, build["upgrade"], build["release"])
    assert code == 1
    assert "FAIL golden: flash differs from release.bit as ecpmulti writes it, first at 0x900000" in out
    assert "FAIL golden at 0x800000: CRC16" in out


def test_version_register(build, tmp_path):
    upgrade_rtl = tmp_path / "upgrade_regs.sv"
    upgrade_rtl.write_text("  localparam logic [31:0] VERSION_VALUE = 32'h0002_0300;\n")
    stale_rtl = tmp_path / "stale_regs.sv"
    stale_rtl.write_text("  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;\n")
    code, out = check(build["image"], build["upgrade"], build["release"],
                      extra=["--primary-rtl", str(upgrade_rtl), "--golden-rtl", str(stale_rtl)])
    assert code == 0, out
    code, out = check(build["image"], build["upgrade"], build["release"], extra=["--primary-rtl", str(stale_rtl)])
    assert code == 1 and "FAIL primary: VERSION register reads 0x00010000" in out
    code, out = check(build["image"], build["upgrade"], build["release"], extra=["--primary-rtl", str(tmp_path / "none.sv")])
    assert code == 1


def test_check_that_cannot_run(build, tmp_path):
    code, out = check(tmp_path / "none.bin", build["upgrade"], build["release"])
    assert code == 1 and "flash image check: failed" in out
    code, out = check(build["image"], build["upgrade"], build["release"], env={**os.environ, "TRELLIS_DB": str(tmp_path)})
    assert code == 1 and "Trellis database" in out
    bare = {name: value for name, value in os.environ.items() if name not in ("PATH", "TRELLIS_DB")}
    code, out = check(build["image"], build["upgrade"], build["release"], env={**bare, "PATH": str(tmp_path)})
    assert code == 1 and "neither ecpmulti nor ecppack is on the path" in out
    code, out = check(build["image"], build["compressed"], build["release"])
    assert code == 1 and "compressed bitstream" in out

    data = bytearray(build["upgrade"].read_bytes())
    preamble = data.index(b"\xff\xff\xbd\xb3")
    data[preamble + 4:preamble + 8] = b"\x99\x00\x00\x00"
    unknown = tmp_path / "unknown.bit"
    unknown.write_bytes(bytes(data))
    code, out = check(build["image"], unknown, build["release"])
    assert code == 1 and "unparsed command 0x99" in out


def test_jump_page_is_the_one_ecpmulti_writes(build, tmp_path):
    ecpmulti = tool("ecpmulti")
    alone = subprocess.run([ecpmulti, "--flashsize", str(FLASH_MBIT), "--input", str(build["upgrade"]),
                            "--golden", str(build["release"]), "--goldenaddr", hex(GOLDEN),
                            "--output", str(tmp_path / "alone.bin")], capture_output=True)
    assert alone.returncode != 0

    image = tmp_path / "golden_mode.bin"
    subprocess.run([ecpmulti, "--flashsize", str(FLASH_MBIT), "--input", str(build["upgrade"]),
                    "--golden", str(build["release"]), "--goldenaddr", hex(GOLDEN),
                    "--input", str(build["release"]), "--address", "0xc00000", "--output", str(image)],
                   check=True, capture_output=True)
    page = jump_page(GOLDEN)
    assert image.read_bytes()[FLASH_BYTES - 256:] == page
    assert build["image"].read_bytes()[FLASH_BYTES - 256:] == page
