Runs
====

Each row is one run of the flow, newest last. All runs so far were made on
commit ``fa95c21`` with the RTL, constraints and flow of the working tree at
the time, before any of them was committed, so the commit column only names
the base. No run has reached clock tree synthesis or routing yet, so hold is
the ideal-clock figure at SS (the 10 ps hold uncertainty), and routing
overflow and DRC counts do not exist. WNS and TNS are setup at SS after
placement, in ps. Area is the placed cell area without taps, in um2.

=== ======= ============================================ ================================= ======= ======== ====== ======== ===== ======= =========
run level   design and settings                          stage reached                     WNS     TNS      hold   overflow DRC   area    commit
=== ======= ============================================ ================================= ======= ======== ====== ======== ===== ======= =========
1   tile    stand-in RTL for bring-up, own constraints   place                             -111.9  -5,302   -10.1  --       --    5,055.0 fa95c21+
2   top     RTL draft, stand-in tile views               place, stopped in global place    --      --       --     --       --    --      fa95c21+
3   tile    RTL draft, 4 slots, ``repair_timing``        place, stopped in repair          --      --       --     --       --    --      fa95c21+
4   tile    RTL draft, 4 slots, default ABC script       place                             -263.4  -21,370  -10.1  --       --    6,692.8 fa95c21+
5   tile    RTL draft, 4 slots, ABC delay script         place                             -87.6   -275.7   -10.1  --       --    6,930.9 fa95c21+
6   top     RTL draft, tile views of run 5               place, stopped at ``check_setup`` --      --       --     --       --    --      fa95c21+
=== ======= ============================================ ================================= ======= ======== ====== ======== ===== ======= =========

Records:

* ``tile_place_rtl.rst``: runs 3 to 5, the ABC script and the tile's long paths.
* ``tile_slots.rst``: cell counts at 3 to 6 ray slots.
* ``top_place.rst``: runs 2 and 6, and the top's global placement.
* ``flow_checks.rst``: the stage checks, each seen failing on a bad input.

Pictures: ``rtu_tile_placed.png`` (run 5) and ``rtu_top_placed.png``.
