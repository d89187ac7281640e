# frame_sync leaves the map channel for the east edge of the south macro row.
/^  PIN frame_sync$/,/^  END frame_sync$/s/^\( *RECT \).*;$/\12866.8 100.02 2867.52 100.22 ;/
