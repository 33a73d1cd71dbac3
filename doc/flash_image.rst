Flash image
===========

The radio unit configures the FPGA from one SPI flash that holds two
bitstreams. The upgrade (release 2.3) sits at address 0, where
the device starts after power-up, and release 1.0 is the golden image that the
device loads when the upgrade fails its ID or CRC checks. A jump command in the
last page of the flash points the device at the golden image. ``make flash``
builds the image with ecpmulti from Project Trellis and checks it by reading it
back.

The flash size, the SPI mode and the configuration clock are not fixed by the
board documents we have. The figures marked *assumed* below are our choice and
must be confirmed against the board before the image is programmed.

Layout
------

=========================  ============================  ===========================================
Address                    Content                       Role
=========================  ============================  ===========================================
0x000000 to 0x7FFFFF       release 2.3, USERCODE         primary: boots first, next boot 0x800000
                           0x00020300
0x800000 to 0xFFFEFF       release 1.0, USERCODE         golden: loaded when the primary fails,
                           0x00010000                    next boot 0x000000
0xFFFF00 to 0xFFFFFF       jump command to 0x800000      read by the device after a failed primary
=========================  ============================  ===========================================

==========================  ===========================================================
Board figure                Value
==========================  ===========================================================
Flash size                  128 Mbit (16 MiB), 24-bit addresses (*assumed*)
SPI mode of the flash       quad SPI capable, packed with ``--spimode qspi`` (*assumed*)
Configuration clock         38.8 MHz, ecppack ``--freq 38.8`` (*assumed*)
==========================  ===========================================================

ecpmulti writes each image as 256 bytes of 0xFF followed by the whole ``.bit``
file, header included, and it always writes the images uncompressed. The
uncompressed size sets the room each image needs. An LFE5U-85F bitstream
carries 13,294 frames of 142 bytes, each followed by a 2-byte CRC and a dummy
byte, which is 1,927,630 bytes. Every block RAM with initial contents adds
2,318 bytes (address command, write command, 256 words of 9 bytes and a CRC),
so all 208 add 482,144 bytes. With about 100 bytes of header and commands, no
LFE5U-85F image exceeds 2.30 MiB, and each half of the flash holds it more than
three times over. Release 1.0 initialises 134 block RAMs and takes 2,238,589
bytes of flash, the 256 erased bytes at the start of its slot and 2,238,333
bytes up to its DONE command (``tools/flash_image.py check`` on the release
run's seed 1 configuration packed for the flash, a file of 2,238,341 bytes). Compressed it would be 1,317,112 bytes,
but ecpmulti would unpack it.

The golden image must start on a 64 KiB boundary, because BOOTADDR holds only
address bits 23 to 16. We put it at the start of the upper half so that it lies
there together with the jump page. On most 128 Mbit parts the block-protect
bits can lock that half (*assumed* for our part), so a field update, which only
ever erases 0x000000 to 0x7FFFFF, cannot touch the fallback.

Booting
-------

At power-up the device reads from 0x000000. If the upgrade loads with good CRCs
and the LFE5U-85F IDCODE (0x41113043), it runs. If it does not, the device
reads the jump command at 0xFFFF00 and loads release 1.0 from 0x800000.

Note that ecpmulti packs both images with multi-boot on, so each names the
next image to load on a PROGRAMN pulse or a REFRESH command. The upgrade names
release 1.0 and release 1.0 names the upgrade. A host that pulses PROGRAMN to
restart the upgrade will get release 1.0. A power cycle always starts at
0x000000.

ecpmulti also leaves out the SPI mode command of each packed bitstream, so the
device reads both images in its power-up mode, one bit per clock, at the
38.8 MHz set in control register 0. Loading one image then takes about 0.46 s.

Which image is running
----------------------

Each image carries its release's VERSION value as its USERCODE, so the host can
tell them apart over either port.

======================================  ============  ============
Read                                    Release 2.3   Release 1.0
======================================  ============  ============
VERSION register, QSPI word 0x000001    0x00020300    0x00010000
USERCODE over JTAG                      0x00020300    0x00010000
======================================  ============  ============

A radio that reports 0x00010000 after an upgrade has fallen back, and its
primary image must be rewritten.

Building
--------

``make fallback`` builds release 1.0 from its own commit, 23e3a06, with its own
flow. It extracts that commit with ``git archive`` into ``build/fallback/src``,
runs that tree's ``make synth`` and ``make pnr-one SEED=1`` with its build
folder at ``build/fallback/build``, and packs the routed configuration with
ecppack, USERCODE 0x00010000 and the board figures above. It stops at once if
the commit is not in the clone. The extraction is cached on the commit id, the
two make targets keep their own content-hashed stages, and the pack is redone
only when the routed configuration or the pack settings change. A first run
takes one place and route of release 1.0 (seed 1 took about 40 minutes in the
release run, beside three other seeds).

``make flash`` packs this tree's committed seed with USERCODE 0x00020300,
places both images with ecpmulti, writes the jump page, and runs the check.
The result is ``build/flash/fawn_cfr_flash.bin``. It ends with the jump command
(16,777,018 bytes), and the flash beyond it must be left erased.
``make release`` runs the fallback in the background beside the four seeds and
reports ``fallback`` and ``flash`` after ``pack``.

The ecpmulti of the installed Trellis aborts when ``--golden`` is given with no
third image, so ecpmulti places the two images and ``tools/flash_image.py
jump`` writes the jump page. A test compares that page byte for byte with the
one ecpmulti writes when it is given a third image.

Check
-----

``tools/flash_image.py check`` reads the image as the device would, command by
command with every CRC, and fails on any command it does not parse. For each
image it rebuilds what ecpmulti must write from the separately packed file and
requires the flash to match it byte for byte. The only changes allowed are the
ones ecpmulti makes: multi-boot set in control register 0 (bit 20), the next
boot address in the BOOTADDR bits of the EFB1_PICB1 tile, the CRCs of the
frames those changes touch, and the SPI mode command left out. It also checks
that

* both bitstreams carry the LFE5U-85F IDCODE read from the Trellis database,
* each carries its USERCODE, the two differ, and each equals the VERSION
  value in its own tree's ``rtl/ctrl/ctrl_regs.sv``,
* the upgrade names 0x800000 and release 1.0 names 0x000000 as next boot,
* the jump page points to 0x800000,
* the padding and every gap between the images are erased (0xFF).

It prints the layout it found::

    address          size  image                  USERCODE    IDCODE      role
    0x000000      2238589  upgrade.bit            0x00020300  0x41113043  primary, boots first, next boot 0x800000
    0x800000      2238589  release1.bit           0x00010000  0x41113043  golden, loaded when the primary fails, next boot 0x000000
    0xffff00           40  jump page              -           -           jump to 0x800000
    flash 128 Mbit (16777216 bytes), image file 16777018 bytes, configuration clock 38.8 MHz
    flash image check: passed

This output is from the release 2.3 run on commit ``2a72067`` (run record
*Release 2.3*). Releases 2.0 and 2.1 both carried 0x00020000, since 2.1 kept
2.0's RTL, release 2.2 carries 0x00020200 and release 2.3 0x00020300.

``tests/tools/test_flash_image.py`` builds small images with ecppack and
ecpmulti from two written configurations (one LUT and one block RAM each), so
it needs no place and route. It shows the check passing on a good image and
failing on the images swapped, the golden image truncated in the flash or on
disk, the golden image placed at 0x400000, a jump page pointing elsewhere, a
wrong USERCODE, one configuration bit changed, a stale VERSION value, a
compressed input, an unknown command, and a missing image or Trellis database.

Not run
-------

No flash was programmed and no device was booted, so neither the fallback to
the golden image nor the PROGRAMN behaviour above has been seen on hardware.
The release runs of releases 2.1, 2.2 and 2.3 ran ``make fallback`` in full
(release 1.0's synthesis, place and route and pack, with release 1.0's routed
figures) and assembled and checked the image.
