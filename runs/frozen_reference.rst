Frozen reference: two rebuilds from an empty folder
====================================================

The kit-update ECO starts from the first sign-off database and measures its
95% against it, so that database must come back bit for bit from the
committed files. ``make frozen`` rebuilds it into ``build/frozen`` with the
frozen RTL (8c7224a) and the frozen stages' scripts at four threads, and
compares the hashes of its final DEF, netlist and GDS with
``runs/frozen.sha256``.

Two rebuilds from empty folders (``build/frozen`` and ``build/rebuild_c``)
ran side by side at commit 6685ed9 and gave the same three files::

  5cadb3caf549a8421bdadcea1fd9d363fbc3cfd02cc8d8d6a2c939a89c000b80  6_final.def
  f7e5cb4a13b8c31379ac57d0f4428d4b82f4e359170fa94cdce406e874fb5d9b  6_final.v
  99d95cb453def1f0bf69f32c0701f69bd90c03b92bfe28d247c8b30aabb15f0d  6_final.gds

The DEF and netlist also equal those of the whole sign-off run
``signoff_final`` (commit f8d1eff), and every intermediate stage compared
(synthesis netlist, floorplan, placement, clock tree) was equal as well.

An earlier pair of rebuilds, before 6685ed9, gave equal DEFs and netlists
but two different GDS files. KLayout writes the time of the run into the
library and cell headers. The stream script now turns those time stamps
off, and the GDS is equal from run to run.

The comparison in ``make frozen`` was seen to fail once: with one digit of
the recorded DEF hash changed, it stopped with "the frozen database differs
from runs/frozen.sha256".

From here on the frozen stages' scripts and inputs are not edited (the
specification, section "Frozen reference"). Only new files and new targets
serve the ECO.
