import pytest

from conftest import script

SECTOR = 0x10000


def check(path, flow_settings, golden=None, spare="default"):
    args = [path, "--flash-mbit", flow_settings["FLASH_MBIT"], "--golden", golden or flow_settings["GOLDEN_ADDRESS"]]
    spare = flow_settings["SPARE_ADDRESS"] if spare == "default" else spare
    if spare:
        args += ["--spare", spare]
    return script("flash_layout.py", *args)


@pytest.fixture
def image(blink_build):
    return bytearray((blink_build / "flash.bin").read_bytes())


def write(tmp_path, name, data):
    path = tmp_path / name
    path.write_bytes(bytes(data))
    return path


def move(data, source, target, length):
    block = bytes(data[source:source + length])
    data[source:source + length] = b"\xff" * length
    if len(data) < target + length:
        data.extend(b"\xff" * (target + length - len(data)))
    data[target:target + length] = block


def set_jump(data, flash_bytes, address):
    position = flash_bytes - 0x100 + 16 + 4 + 4 + 8 + 4 + 1
    data[position:position + 3] = address.to_bytes(3, "big")


def test_assembled_image_passes(blink_build, flow_settings):
    result = check(blink_build / "flash.bin", flow_settings)
    assert result.returncode == 0, result.stdout
    assert "jump at 0xffff00 to 0x400000" in result.stdout


def test_golden_at_zero_fails(tmp_path, image, flow_settings):
    golden = int(flow_settings["GOLDEN_ADDRESS"], 0)
    flash_bytes = int(flow_settings["FLASH_MBIT"]) * 1024 * 1024 // 8
    image[:golden] = b"\xff" * golden
    move(image, golden, 0, 0x300000)
    set_jump(image, flash_bytes, 0)
    result = check(write(tmp_path, "golden_at_zero.bin", image), flow_settings)
    assert result.returncode != 0
    assert "no golden image at 0x400000" in result.stdout
    assert "jump goes to 0x0" in result.stdout


def test_golden_address_zero_fails(blink_build, flow_settings):
    result = check(blink_build / "flash.bin", flow_settings, golden="0x0")
    assert result.returncode != 0
    assert "golden address is 0" in result.stdout


def test_misaligned_golden_fails(tmp_path, image, flow_settings):
    golden = int(flow_settings["GOLDEN_ADDRESS"], 0)
    flash_bytes = int(flow_settings["FLASH_MBIT"]) * 1024 * 1024 // 8
    move(image, golden, golden + 0x1000, 0x300000)
    set_jump(image, flash_bytes, golden + 0x1000)
    path = write(tmp_path, "misaligned.bin", image)
    result = check(path, flow_settings, golden=hex(golden + 0x1000))
    assert result.returncode != 0
    assert "not 64 KB aligned" in result.stdout
    result = check(path, flow_settings)
    assert result.returncode != 0
    assert "no golden image at 0x400000" in result.stdout


def test_missing_jump_fails(tmp_path, image, flow_settings):
    flash_bytes = int(flow_settings["FLASH_MBIT"]) * 1024 * 1024 // 8
    del image[flash_bytes - 0x100:]
    result = check(write(tmp_path, "no_jump.bin", image), flow_settings)
    assert result.returncode != 0
    assert "no jump command" in result.stdout


def test_overlap_fails(tmp_path, image, flow_settings):
    golden = int(flow_settings["GOLDEN_ADDRESS"], 0)
    block = bytes(image[golden:golden + 0x300000])
    image[0x100000:0x100000 + len(block)] = block
    result = check(write(tmp_path, "overlap.bin", image), flow_settings)
    assert result.returncode != 0


def test_corrupt_frame_fails(tmp_path, image, flow_settings):
    image[0x10000] ^= 0x01
    result = check(write(tmp_path, "corrupt.bin", image), flow_settings)
    assert result.returncode != 0
    assert "CRC" in result.stdout


def test_other_part_fails(tmp_path, image, flow_settings):
    golden = int(flow_settings["GOLDEN_ADDRESS"], 0)
    position = image.index(bytes.fromhex("41113043"), golden)
    image[position:position + 4] = bytes.fromhex("41112043")
    result = check(write(tmp_path, "other_part.bin", image), flow_settings)
    assert result.returncode != 0
    assert "LFE5U-45F" in result.stdout


def test_stray_data_fails(tmp_path, image, flow_settings):
    image[0xC00000:0xC00004] = b"\x12\x34\x56\x78"
    result = check(write(tmp_path, "stray.bin", image), flow_settings)
    assert result.returncode != 0
    assert "data outside every image" in result.stdout


def test_missing_spare_fails(tmp_path, image, flow_settings):
    spare = int(flow_settings["SPARE_ADDRESS"], 0)
    image[spare:spare + 0x300000] = b"\xff" * 0x300000
    result = check(write(tmp_path, "no_spare.bin", image), flow_settings)
    assert result.returncode != 0
    assert "no spare golden copy" in result.stdout


def test_missing_file_fails(tmp_path, flow_settings):
    result = check(tmp_path / "absent.bin", flow_settings)
    assert result.returncode != 0
    assert "FAIL" in result.stdout
