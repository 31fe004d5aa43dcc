006: Detailed route stopped at the message memory pins
======================================================

The first detailed route stopped before its first iteration with error DRT-0073. The router found no access
point for 2,084 macro pins, the first of them ``rd_out[0]`` of ``u_msg_mem.gen_bank[0].u_west.u_macro``
(fakeram7_64x256), and gave as likely causes pins that lie on no track of their layer or are shut in by fixed
metal. The tools' log excerpts give the message.

Diagnosis
---------

All pins of the four fakeram7_64x256 are on M4, whose tracks run every 48 nm from 12 nm. The macros stood
at y = 104.490 um, against the north edge of the core, which puts ``wd_in[0]`` (19.536 to 19.560 um in the
macro) at 124.038 um, 30 nm off a track. The check state and symbol memories at the south edge of the core
happened to sit on tracks.

Fix
---

``flow/macros.tcl`` steps each macro row by row toward the middle of the core until its first pin lies on a
track of its layer. The message memories now stand at y = 103.680 um, 0.81 um lower. Run 007 routed the
message memories clean.
