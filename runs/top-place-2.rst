top-place-2: taps under the channel blockages
=============================================

With the longer reach the legalizer placed every cell, and ``check_placement`` then failed::

    [WARNING DPL-0004] Placed in rows check failed (3204).
    [ERROR DPL-0033] detailed placement checks failed.

The failing instances were the end caps and taps (``PHY_EDGE_ROW_9_2_Left_551`` and so on) in
the rows of the three channels between slices. The floorplan keeps the channels for wires with
placement blockages, but ``tapcell`` fills the rows under them anyway. The floorplan stage now
removes every row that lies inside a placement blockage, with its taps, after ``tapcell``.
