Runs
====

Each row is one run of the flow from a clean build folder. Slack and TNS are
at the slow corner, by estimated wires and ideal clocks at placement, and by
sign-off's extraction and propagated clocks once routed. Hold is the worst of
all modes and corners, overflow that of the global route, and DRC the
router's and the sign-off deck's markers that stock blocks do not have.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS func64 (ps)
     - TNS func64 (ps)
     - WNS func32 (ps)
     - TNS func32 (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`lane_placement`
     - ``rtm_lane``
     - placement
     - +182.6
     - 0
     - +193.3
     - 0
     - not run
     - not run
     - not run
     - 2,055 (62.6%)
   * - :doc:`top_placement`
     - ``amur_rtm``
     - placement
     - +113.3
     - 0
     - -66.8
     - -534.8
     - not run
     - not run
     - not run
     - 4,248 own cells at synthesis
   * - :doc:`placement_margin`
     - ``rtm_lane``
     - placement
     - +115.8
     - 0
     - +115.8
     - 0
     - not run
     - not run
     - not run
     - 2,247 (62%)
   * - :doc:`placement_margin`
     - ``amur_rtm``
     - placement
     - +100.0
     - 0
     - -90.1
     - -720.7
     - not run
     - not run
     - not run
     - 4,254 own cells at synthesis
   * - :doc:`placement_margin`
     - ``amur_rtm``
     - placement
     - +110.8
     - 0
     - -90.1
     - -720.7
     - not run
     - not run
     - not run
     - 4,250 own cells at synthesis
   * - :doc:`placement_constraints`
     - ``rtm_lane``
     - placement
     - +115.8
     - 0
     - +115.8
     - 0
     - not run
     - not run
     - not run
     - 2,247 (62%)
   * - :doc:`placement_constraints`
     - ``amur_rtm``
     - placement
     - +115.2
     - 0
     - +116.5
     - 0
     - not run
     - not run
     - not run
     - 4,247 own cells at synthesis
   * - :doc:`lane_route`
     - ``rtm_lane``
     - routed, sign-off
     - +97.5
     - 0
     - +112.8
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 2,352 (65.9%)
   * - :doc:`top_route`
     - ``amur_rtm``
     - routed, sign-off
     - +43.6
     - 0
     - +26.4
     - 0
     - -474 (func64 SS)
     - 0
     - 0
     - 5,819 own cells, die 51,060 um2
   * - :doc:`top_port_band`
     - ``amur_rtm``
     - routed, sign-off
     - +27.2
     - 0
     - +61.4
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 5,974 own cells, die 52,762 um2
   * - :doc:`hold_closure`
     - ``rtm_lane``
     - routed, sign-off
     - +127.3
     - 0
     - +128.8
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,329 (65.3% with taps), die 3,882 um2
   * - :doc:`hold_closure`
     - ``amur_rtm``
     - routed, sign-off
     - +17.5
     - 0
     - +196.5
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 5,773 own cells, die 52,762 um2
   * - :doc:`eco_release_1_1`
     - ``rtm_lane``
     - routed, sign-off (release 1.0's, rebuilt)
     - +127.3
     - 0
     - +128.8
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,329 (65.3% with taps), die 3,882 um2
   * - :doc:`eco_release_1_1`
     - ``amur_rtm``
     - ECO on release 1.0's routed top, sign-off
     - +16.2
     - 0
     - +196.4
     - 0
     - +3.6 (FF)
     - 53 before its rip-up, then 3 edges over the adjusted capacity with free tracks
     - 0
     - 5,842 own cells, die 52,762 um2
   * - :doc:`power_release_1_2`
     - ``rtm_lane``
     - routed, sign-off (release 1.2, release runs 3 and 4)
     - +114.0
     - 0
     - +145.3
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 2,223 (62.3% with taps), die 3,882 um2
   * - :doc:`power_release_1_2`
     - ``amur_rtm``
     - routed, sign-off (release 1.2, release run 4)
     - +44.7
     - 0
     - +44.7
     - 0
     - +4.5 (FF)
     - 3 gcell edges over their free tracks after hold repair, routed without violations
     - 0
     - 5,110 own cells, die 52,762 um2
   * - :doc:`release_1_3`
     - ``rtm_lane``
     - routed, sign-off (release 1.3)
     - +89.1
     - 0
     - +129.9
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,259 (63.3% with taps and spares), die 3,882 um2
   * - :doc:`release_1_3`
     - ``amur_rtm``
     - routed, sign-off (release 1.3)
     - +38.2
     - 0
     - +181.5
     - 0
     - +4.8 (FF)
     - 2 gcell edges over their capacity after the global route's repair, routed without violations
     - 0
     - 5,720 own cells, die 52,762 um2
   * - :doc:`metal_eco_rehearsal`
     - both
     - metal-only ECO on the release 1.3 layouts (not released)
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - no cell added, removed, moved or resized
   * - :doc:`release_1_4`
     - ``amur_rtm``
     - metal-only ECO on release 1.3's routed top, sign-off (release 1.4, and its trial t1)
     - +38.2
     - 0
     - +181.5
     - 0
     - +4.8 (FF)
     - 0, 26 nets routed again with no violation
     - 0
     - 5,720 own cells, none added, removed, moved or resized
   * - :doc:`release_1_4`
     - ``amur_rtm``
     - trial t1-M5, the fix's nets held to M5 (stopped)
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - 48,771 router violations
     - no cell changed
   * - :doc:`release_1_5`
     - ``rtm_lane``
     - routed, sign-off (release 1.5)
     - +38.8
     - 0
     - +110.2
     - 0
     - +6.0 (FF)
     - 6 tracks over gcell-edge capacity after the global route's repair, routed without violations
     - 0
     - 2,380 (66.7% with taps and spares), die 3,882 um2
   * - :doc:`release_1_5`
     - ``amur_rtm``
     - routed, sign-off (release 1.5)
     - +49.1
     - 0
     - +136.8
     - 0
     - +1.8 (FF, ``shift``)
     - 3 tracks over gcell-edge capacity after the global route's repair, routed without violations
     - 0
     - 5,874 own cells, die 52,762 um2
