# Written by tests/cases/drc_coverage/make_case.py
VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
END DESIGN
