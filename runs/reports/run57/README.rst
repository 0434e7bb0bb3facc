Run 57 sign-off excerpts
========================

The verdict lines of the eight sign-off runs of run 57 (record r20), each
run's lines that start with a check's status, its figures and its verdict;
notes are left out. The standard frozen tile's run is run 55's, on the same
layout. Build paths are given from the project's folder.
