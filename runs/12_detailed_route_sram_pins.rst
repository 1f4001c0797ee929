Run 12: detailed route stopped at the SRAM pins (failed)
========================================================

:Commit: fcc3b48, on run 11's global route
:Made by: ``make route NUM_CORES=12``
:Stage reached: 5_2 detailed route, stopped 17 minutes in, at 20% of the first iteration
:Decided: the SRAMs must stand on the routing grid; ``flow/macro_place.tcl`` now puts every pin
          centre on an M4 track and under an M5 track (commit after fcc3b48)

The router's pin access warned that no pin of the SRAMs lies on the routing grid, and maze routing
then found no path from the access points that it made beside the pins::

    [WARNING DRT-0418] Term u_color_refine.u_sram_c0.u_macro/rd_out[0] has no pins on routing grid
    Failed to find a path between pin u_row_buffer.u_sram_rb0.u_macro/rd_out[0] and source aps:
    ( 307 107 3 ) (Idx) / ( 71820 1164 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_row_buffer.u_sram_rb0.macro_read_data\[0\] ...

The SRAM pins are 24 nm squares on M4 at a 48 nm pitch, with their centres 60 nm above the SRAM's
origin plus a multiple of 48 nm. The M4 tracks lie at 12 nm plus a multiple of 48 nm. The macro
placement put every SRAM on the core's lower edge at y = 1.080 um, so each pin centre fell 24 nm,
half a track, between two tracks. Global routing does not place access points, so runs 08 and 11
showed no sign of it.

The fix moves each SRAM up to y = 1.104 um and right by less than one M5 pitch (48 nm), so that
every pin centre lies on an M4 track and under an M5 track. Back-to-back pairs now stand 40 nm
apart. The change is in the floorplan, so the next run starts again from the floorplan.

The detailed router used 39 GB at 12 threads on this 147,000-cell design, on a 47 GB machine.
Report excerpt: ``12/route_log.txt``.
