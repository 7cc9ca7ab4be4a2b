Configuration flash
===================

The configuration flash holds two bitstreams: the primary image, which a
field update replaces, and a golden image, which is written once. The ECP5
boots the image at address 0. Only when that image fails to configure does it
follow the jump in the top sector to the golden image. The primary image
must therefore sit at address 0 and the golden image elsewhere, at a 64 KB
boundary. An update interrupted at any point leaves a primary image that
fails its CRC, so the device boots the golden image.

The layout assumes a 128 Mbit SPI flash with 64 KB erase sectors (assumed
figure, to be confirmed against the board's part).

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
   * - ``0x000000`` to ``0x3FFFFF``
     - primary image
   * - ``0x400000`` to ``0x7FFFFF``
     - golden image
   * - ``0x800000`` to ``0xBFFFFF``
     - second multiboot image, a copy of the primary image
   * - ``0xC00000`` to ``0xFEFFFF``
     - free
   * - ``0xFF0000`` to ``0xFFFFFF``
     - top sector with the jump to the golden image

The flash image is assembled with ``ecpmulti`` (``--input`` for the primary at
0, ``--golden`` and ``--goldenaddr 0x400000``). The installed ``ecpmulti``
refuses to run without a second multiboot image, so a copy of the primary
image is placed at ``0x800000`` with ``--input`` and ``--address``. An update
rewrites only the primary image. ``scripts/flash_layout.py``
checks the assembled file: a bitstream at address 0, a bitstream at the golden
address, the jump in the top sector pointing at it, and no overlap.

The flash controller behind the register bus (not built yet) erases,
programs and reads through ``USRMCLK`` and the bank 8 pins. It refuses with
ERROR any erase or program that touches the golden region, the second
multiboot image or the top sector,
so the host can rewrite only the primary image. The device's own fallback to
the golden image cannot be simulated, and no test here shows it.
