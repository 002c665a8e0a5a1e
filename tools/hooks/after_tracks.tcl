# tracks in step with the rows before the floorplan is written, since later
# sessions take them from the DEF as they stand
align_tracks
