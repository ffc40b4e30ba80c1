# Written by tests/cases/make_utilization_spares.py
VERSION 5.8 ;
DESIGN toa_chain ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 600 ;
    - spare_000_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 50000 ) N ;
    - spare_000_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 1080 50270 ) FS ;
    - spare_001_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 3080 50000 ) N ;
    - spare_001_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 3080 50270 ) FS ;
    - spare_002_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 5080 50000 ) N ;
    - spare_002_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 5080 50270 ) FS ;
    - spare_003_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 7080 50000 ) N ;
    - spare_003_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 7080 50270 ) FS ;
    - spare_004_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 9080 50000 ) N ;
    - spare_004_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 9080 50270 ) FS ;
    - spare_005_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 11080 50000 ) N ;
    - spare_005_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 11080 50270 ) FS ;
    - spare_006_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 13080 50000 ) N ;
    - spare_006_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 13080 50270 ) FS ;
    - spare_007_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 15080 50000 ) N ;
    - spare_007_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 15080 50270 ) FS ;
    - spare_008_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 17080 50000 ) N ;
    - spare_008_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 17080 50270 ) FS ;
    - spare_009_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 19080 50000 ) N ;
    - spare_009_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 19080 50270 ) FS ;
    - spare_010_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 21080 50000 ) N ;
    - spare_010_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 21080 50270 ) FS ;
    - spare_011_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 23080 50000 ) N ;
    - spare_011_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 23080 50270 ) FS ;
    - spare_012_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 25080 50000 ) N ;
    - spare_012_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 25080 50270 ) FS ;
    - spare_013_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 27080 50000 ) N ;
    - spare_013_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 27080 50270 ) FS ;
    - spare_014_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 29080 50000 ) N ;
    - spare_014_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 29080 50270 ) FS ;
    - spare_015_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 31080 50000 ) N ;
    - spare_015_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 31080 50270 ) FS ;
    - spare_016_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 33080 50000 ) N ;
    - spare_016_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 33080 50270 ) FS ;
    - spare_017_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 35080 50000 ) N ;
    - spare_017_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 35080 50270 ) FS ;
    - spare_018_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 37080 50000 ) N ;
    - spare_018_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 37080 50270 ) FS ;
    - spare_019_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 39080 50000 ) N ;
    - spare_019_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 39080 50270 ) FS ;
    - spare_020_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 41080 50000 ) N ;
    - spare_020_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 41080 50270 ) FS ;
    - spare_021_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 43080 50000 ) N ;
    - spare_021_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 43080 50270 ) FS ;
    - spare_022_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 45080 50000 ) N ;
    - spare_022_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 45080 50270 ) FS ;
    - spare_023_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 47080 50000 ) N ;
    - spare_023_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 47080 50270 ) FS ;
    - spare_024_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 49080 50000 ) N ;
    - spare_024_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 49080 50270 ) FS ;
    - spare_025_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 51080 50000 ) N ;
    - spare_025_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 51080 50270 ) FS ;
    - spare_026_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 53080 50000 ) N ;
    - spare_026_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 53080 50270 ) FS ;
    - spare_027_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 55080 50000 ) N ;
    - spare_027_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 55080 50270 ) FS ;
    - spare_028_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 57080 50000 ) N ;
    - spare_028_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 57080 50270 ) FS ;
    - spare_029_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 59080 50000 ) N ;
    - spare_029_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 59080 50270 ) FS ;
    - spare_030_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 61080 50000 ) N ;
    - spare_030_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 61080 50270 ) FS ;
    - spare_031_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 63080 50000 ) N ;
    - spare_031_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 63080 50270 ) FS ;
    - spare_032_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 65080 50000 ) N ;
    - spare_032_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 65080 50270 ) FS ;
    - spare_033_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 67080 50000 ) N ;
    - spare_033_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 67080 50270 ) FS ;
    - spare_034_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 69080 50000 ) N ;
    - spare_034_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 69080 50270 ) FS ;
    - spare_035_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 71080 50000 ) N ;
    - spare_035_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 71080 50270 ) FS ;
    - spare_036_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 73080 50000 ) N ;
    - spare_036_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 73080 50270 ) FS ;
    - spare_037_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 75080 50000 ) N ;
    - spare_037_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 75080 50270 ) FS ;
    - spare_038_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 77080 50000 ) N ;
    - spare_038_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 77080 50270 ) FS ;
    - spare_039_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 79080 50000 ) N ;
    - spare_039_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 79080 50270 ) FS ;
    - spare_040_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 81080 50000 ) N ;
    - spare_040_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 81080 50270 ) FS ;
    - spare_041_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 83080 50000 ) N ;
    - spare_041_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 83080 50270 ) FS ;
    - spare_042_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 85080 50000 ) N ;
    - spare_042_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 85080 50270 ) FS ;
    - spare_043_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 87080 50000 ) N ;
    - spare_043_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 87080 50270 ) FS ;
    - spare_044_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 89080 50000 ) N ;
    - spare_044_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 89080 50270 ) FS ;
    - spare_045_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 91080 50000 ) N ;
    - spare_045_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 91080 50270 ) FS ;
    - spare_046_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 93080 50000 ) N ;
    - spare_046_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 93080 50270 ) FS ;
    - spare_047_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 95080 50000 ) N ;
    - spare_047_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 95080 50270 ) FS ;
    - spare_048_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 97080 50000 ) N ;
    - spare_048_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 97080 50270 ) FS ;
    - spare_049_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 99080 50000 ) N ;
    - spare_049_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 99080 50270 ) FS ;
    - spare_050_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 50540 ) N ;
    - spare_050_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 1080 50810 ) FS ;
    - spare_051_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 3080 50540 ) N ;
    - spare_051_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 3080 50810 ) FS ;
    - spare_052_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 5080 50540 ) N ;
    - spare_052_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 5080 50810 ) FS ;
    - spare_053_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 7080 50540 ) N ;
    - spare_053_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 7080 50810 ) FS ;
    - spare_054_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 9080 50540 ) N ;
    - spare_054_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 9080 50810 ) FS ;
    - spare_055_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 11080 50540 ) N ;
    - spare_055_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 11080 50810 ) FS ;
    - spare_056_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 13080 50540 ) N ;
    - spare_056_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 13080 50810 ) FS ;
    - spare_057_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 15080 50540 ) N ;
    - spare_057_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 15080 50810 ) FS ;
    - spare_058_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 17080 50540 ) N ;
    - spare_058_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 17080 50810 ) FS ;
    - spare_059_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 19080 50540 ) N ;
    - spare_059_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 19080 50810 ) FS ;
    - spare_060_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 21080 50540 ) N ;
    - spare_060_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 21080 50810 ) FS ;
    - spare_061_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 23080 50540 ) N ;
    - spare_061_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 23080 50810 ) FS ;
    - spare_062_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 25080 50540 ) N ;
    - spare_062_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 25080 50810 ) FS ;
    - spare_063_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 27080 50540 ) N ;
    - spare_063_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 27080 50810 ) FS ;
    - spare_064_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 29080 50540 ) N ;
    - spare_064_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 29080 50810 ) FS ;
    - spare_065_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 31080 50540 ) N ;
    - spare_065_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 31080 50810 ) FS ;
    - spare_066_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 33080 50540 ) N ;
    - spare_066_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 33080 50810 ) FS ;
    - spare_067_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 35080 50540 ) N ;
    - spare_067_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 35080 50810 ) FS ;
    - spare_068_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 37080 50540 ) N ;
    - spare_068_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 37080 50810 ) FS ;
    - spare_069_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 39080 50540 ) N ;
    - spare_069_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 39080 50810 ) FS ;
    - spare_070_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 41080 50540 ) N ;
    - spare_070_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 41080 50810 ) FS ;
    - spare_071_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 43080 50540 ) N ;
    - spare_071_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 43080 50810 ) FS ;
    - spare_072_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 45080 50540 ) N ;
    - spare_072_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 45080 50810 ) FS ;
    - spare_073_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 47080 50540 ) N ;
    - spare_073_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 47080 50810 ) FS ;
    - spare_074_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 49080 50540 ) N ;
    - spare_074_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 49080 50810 ) FS ;
    - spare_075_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 51080 50540 ) N ;
    - spare_075_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 51080 50810 ) FS ;
    - spare_076_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 53080 50540 ) N ;
    - spare_076_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 53080 50810 ) FS ;
    - spare_077_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 55080 50540 ) N ;
    - spare_077_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 55080 50810 ) FS ;
    - spare_078_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 57080 50540 ) N ;
    - spare_078_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 57080 50810 ) FS ;
    - spare_079_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 59080 50540 ) N ;
    - spare_079_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 59080 50810 ) FS ;
    - spare_080_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 61080 50540 ) N ;
    - spare_080_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 61080 50810 ) FS ;
    - spare_081_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 63080 50540 ) N ;
    - spare_081_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 63080 50810 ) FS ;
    - spare_082_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 65080 50540 ) N ;
    - spare_082_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 65080 50810 ) FS ;
    - spare_083_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 67080 50540 ) N ;
    - spare_083_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 67080 50810 ) FS ;
    - spare_084_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 69080 50540 ) N ;
    - spare_084_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 69080 50810 ) FS ;
    - spare_085_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 71080 50540 ) N ;
    - spare_085_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 71080 50810 ) FS ;
    - spare_086_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 73080 50540 ) N ;
    - spare_086_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 73080 50810 ) FS ;
    - spare_087_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 75080 50540 ) N ;
    - spare_087_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 75080 50810 ) FS ;
    - spare_088_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 77080 50540 ) N ;
    - spare_088_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 77080 50810 ) FS ;
    - spare_089_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 79080 50540 ) N ;
    - spare_089_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 79080 50810 ) FS ;
    - spare_090_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 81080 50540 ) N ;
    - spare_090_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 81080 50810 ) FS ;
    - spare_091_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 83080 50540 ) N ;
    - spare_091_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 83080 50810 ) FS ;
    - spare_092_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 85080 50540 ) N ;
    - spare_092_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 85080 50810 ) FS ;
    - spare_093_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 87080 50540 ) N ;
    - spare_093_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 87080 50810 ) FS ;
    - spare_094_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 89080 50540 ) N ;
    - spare_094_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 89080 50810 ) FS ;
    - spare_095_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 91080 50540 ) N ;
    - spare_095_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 91080 50810 ) FS ;
    - spare_096_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 93080 50540 ) N ;
    - spare_096_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 93080 50810 ) FS ;
    - spare_097_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 95080 50540 ) N ;
    - spare_097_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 95080 50810 ) FS ;
    - spare_098_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 97080 50540 ) N ;
    - spare_098_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 97080 50810 ) FS ;
    - spare_099_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 99080 50540 ) N ;
    - spare_099_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 99080 50810 ) FS ;
    - spare_100_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 51080 ) N ;
    - spare_100_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 1080 51350 ) FS ;
    - spare_101_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 3080 51080 ) N ;
    - spare_101_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 3080 51350 ) FS ;
    - spare_102_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 5080 51080 ) N ;
    - spare_102_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 5080 51350 ) FS ;
    - spare_103_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 7080 51080 ) N ;
    - spare_103_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 7080 51350 ) FS ;
    - spare_104_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 9080 51080 ) N ;
    - spare_104_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 9080 51350 ) FS ;
    - spare_105_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 11080 51080 ) N ;
    - spare_105_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 11080 51350 ) FS ;
    - spare_106_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 13080 51080 ) N ;
    - spare_106_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 13080 51350 ) FS ;
    - spare_107_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 15080 51080 ) N ;
    - spare_107_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 15080 51350 ) FS ;
    - spare_108_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 17080 51080 ) N ;
    - spare_108_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 17080 51350 ) FS ;
    - spare_109_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 19080 51080 ) N ;
    - spare_109_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 19080 51350 ) FS ;
    - spare_110_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 21080 51080 ) N ;
    - spare_110_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 21080 51350 ) FS ;
    - spare_111_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 23080 51080 ) N ;
    - spare_111_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 23080 51350 ) FS ;
    - spare_112_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 25080 51080 ) N ;
    - spare_112_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 25080 51350 ) FS ;
    - spare_113_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 27080 51080 ) N ;
    - spare_113_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 27080 51350 ) FS ;
    - spare_114_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 29080 51080 ) N ;
    - spare_114_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 29080 51350 ) FS ;
    - spare_115_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 31080 51080 ) N ;
    - spare_115_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 31080 51350 ) FS ;
    - spare_116_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 33080 51080 ) N ;
    - spare_116_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 33080 51350 ) FS ;
    - spare_117_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 35080 51080 ) N ;
    - spare_117_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 35080 51350 ) FS ;
    - spare_118_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 37080 51080 ) N ;
    - spare_118_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 37080 51350 ) FS ;
    - spare_119_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 39080 51080 ) N ;
    - spare_119_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 39080 51350 ) FS ;
    - spare_120_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 41080 51080 ) N ;
    - spare_120_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 41080 51350 ) FS ;
    - spare_121_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 43080 51080 ) N ;
    - spare_121_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 43080 51350 ) FS ;
    - spare_122_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 45080 51080 ) N ;
    - spare_122_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 45080 51350 ) FS ;
    - spare_123_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 47080 51080 ) N ;
    - spare_123_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 47080 51350 ) FS ;
    - spare_124_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 49080 51080 ) N ;
    - spare_124_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 49080 51350 ) FS ;
    - spare_125_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 51080 51080 ) N ;
    - spare_125_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 51080 51350 ) FS ;
    - spare_126_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 53080 51080 ) N ;
    - spare_126_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 53080 51350 ) FS ;
    - spare_127_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 55080 51080 ) N ;
    - spare_127_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 55080 51350 ) FS ;
    - spare_128_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 57080 51080 ) N ;
    - spare_128_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 57080 51350 ) FS ;
    - spare_129_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 59080 51080 ) N ;
    - spare_129_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 59080 51350 ) FS ;
    - spare_130_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 61080 51080 ) N ;
    - spare_130_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 61080 51350 ) FS ;
    - spare_131_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 63080 51080 ) N ;
    - spare_131_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 63080 51350 ) FS ;
    - spare_132_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 65080 51080 ) N ;
    - spare_132_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 65080 51350 ) FS ;
    - spare_133_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 67080 51080 ) N ;
    - spare_133_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 67080 51350 ) FS ;
    - spare_134_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 69080 51080 ) N ;
    - spare_134_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 69080 51350 ) FS ;
    - spare_135_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 71080 51080 ) N ;
    - spare_135_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 71080 51350 ) FS ;
    - spare_136_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 73080 51080 ) N ;
    - spare_136_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 73080 51350 ) FS ;
    - spare_137_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 75080 51080 ) N ;
    - spare_137_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 75080 51350 ) FS ;
    - spare_138_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 77080 51080 ) N ;
    - spare_138_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 77080 51350 ) FS ;
    - spare_139_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 79080 51080 ) N ;
    - spare_139_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 79080 51350 ) FS ;
    - spare_140_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 81080 51080 ) N ;
    - spare_140_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 81080 51350 ) FS ;
    - spare_141_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 83080 51080 ) N ;
    - spare_141_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 83080 51350 ) FS ;
    - spare_142_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 85080 51080 ) N ;
    - spare_142_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 85080 51350 ) FS ;
    - spare_143_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 87080 51080 ) N ;
    - spare_143_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 87080 51350 ) FS ;
    - spare_144_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 89080 51080 ) N ;
    - spare_144_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 89080 51350 ) FS ;
    - spare_145_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 91080 51080 ) N ;
    - spare_145_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 91080 51350 ) FS ;
    - spare_146_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 93080 51080 ) N ;
    - spare_146_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 93080 51350 ) FS ;
    - spare_147_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 95080 51080 ) N ;
    - spare_147_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 95080 51350 ) FS ;
    - spare_148_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 97080 51080 ) N ;
    - spare_148_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 97080 51350 ) FS ;
    - spare_149_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 99080 51080 ) N ;
    - spare_149_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 99080 51350 ) FS ;
    - spare_150_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 51620 ) N ;
    - spare_150_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 1080 51890 ) FS ;
    - spare_151_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 3080 51620 ) N ;
    - spare_151_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 3080 51890 ) FS ;
    - spare_152_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 5080 51620 ) N ;
    - spare_152_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 5080 51890 ) FS ;
    - spare_153_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 7080 51620 ) N ;
    - spare_153_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 7080 51890 ) FS ;
    - spare_154_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 9080 51620 ) N ;
    - spare_154_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 9080 51890 ) FS ;
    - spare_155_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 11080 51620 ) N ;
    - spare_155_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 11080 51890 ) FS ;
    - spare_156_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 13080 51620 ) N ;
    - spare_156_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 13080 51890 ) FS ;
    - spare_157_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 15080 51620 ) N ;
    - spare_157_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 15080 51890 ) FS ;
    - spare_158_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 17080 51620 ) N ;
    - spare_158_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 17080 51890 ) FS ;
    - spare_159_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 19080 51620 ) N ;
    - spare_159_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 19080 51890 ) FS ;
    - spare_160_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 21080 51620 ) N ;
    - spare_160_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 21080 51890 ) FS ;
    - spare_161_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 23080 51620 ) N ;
    - spare_161_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 23080 51890 ) FS ;
    - spare_162_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 25080 51620 ) N ;
    - spare_162_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 25080 51890 ) FS ;
    - spare_163_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 27080 51620 ) N ;
    - spare_163_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 27080 51890 ) FS ;
    - spare_164_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 29080 51620 ) N ;
    - spare_164_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 29080 51890 ) FS ;
    - spare_165_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 31080 51620 ) N ;
    - spare_165_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 31080 51890 ) FS ;
    - spare_166_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 33080 51620 ) N ;
    - spare_166_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 33080 51890 ) FS ;
    - spare_167_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 35080 51620 ) N ;
    - spare_167_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 35080 51890 ) FS ;
    - spare_168_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 37080 51620 ) N ;
    - spare_168_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 37080 51890 ) FS ;
    - spare_169_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 39080 51620 ) N ;
    - spare_169_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 39080 51890 ) FS ;
    - spare_170_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 41080 51620 ) N ;
    - spare_170_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 41080 51890 ) FS ;
    - spare_171_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 43080 51620 ) N ;
    - spare_171_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 43080 51890 ) FS ;
    - spare_172_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 45080 51620 ) N ;
    - spare_172_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 45080 51890 ) FS ;
    - spare_173_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 47080 51620 ) N ;
    - spare_173_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 47080 51890 ) FS ;
    - spare_174_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 49080 51620 ) N ;
    - spare_174_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 49080 51890 ) FS ;
    - spare_175_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 51080 51620 ) N ;
    - spare_175_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 51080 51890 ) FS ;
    - spare_176_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 53080 51620 ) N ;
    - spare_176_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 53080 51890 ) FS ;
    - spare_177_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 55080 51620 ) N ;
    - spare_177_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 55080 51890 ) FS ;
    - spare_178_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 57080 51620 ) N ;
    - spare_178_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 57080 51890 ) FS ;
    - spare_179_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 59080 51620 ) N ;
    - spare_179_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 59080 51890 ) FS ;
    - spare_180_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 61080 51620 ) N ;
    - spare_180_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 61080 51890 ) FS ;
    - spare_181_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 63080 51620 ) N ;
    - spare_181_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 63080 51890 ) FS ;
    - spare_182_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 65080 51620 ) N ;
    - spare_182_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 65080 51890 ) FS ;
    - spare_183_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 67080 51620 ) N ;
    - spare_183_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 67080 51890 ) FS ;
    - spare_184_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 69080 51620 ) N ;
    - spare_184_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 69080 51890 ) FS ;
    - spare_185_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 71080 51620 ) N ;
    - spare_185_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 71080 51890 ) FS ;
    - spare_186_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 73080 51620 ) N ;
    - spare_186_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 73080 51890 ) FS ;
    - spare_187_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 75080 51620 ) N ;
    - spare_187_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 75080 51890 ) FS ;
    - spare_188_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 77080 51620 ) N ;
    - spare_188_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 77080 51890 ) FS ;
    - spare_189_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 79080 51620 ) N ;
    - spare_189_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 79080 51890 ) FS ;
    - spare_190_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 81080 51620 ) N ;
    - spare_190_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 81080 51890 ) FS ;
    - spare_191_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 83080 51620 ) N ;
    - spare_191_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 83080 51890 ) FS ;
    - spare_192_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 85080 51620 ) N ;
    - spare_192_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 85080 51890 ) FS ;
    - spare_193_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 87080 51620 ) N ;
    - spare_193_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 87080 51890 ) FS ;
    - spare_194_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 89080 51620 ) N ;
    - spare_194_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 89080 51890 ) FS ;
    - spare_195_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 91080 51620 ) N ;
    - spare_195_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 91080 51890 ) FS ;
    - spare_196_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 93080 51620 ) N ;
    - spare_196_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 93080 51890 ) FS ;
    - spare_197_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 95080 51620 ) N ;
    - spare_197_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 95080 51890 ) FS ;
    - spare_198_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 97080 51620 ) N ;
    - spare_198_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 97080 51890 ) FS ;
    - spare_199_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 99080 51620 ) N ;
    - spare_199_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 99080 51890 ) FS ;
    - spare_200_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 52160 ) N ;
    - spare_200_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 1080 52430 ) FS ;
    - spare_201_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 3080 52160 ) N ;
    - spare_201_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 3080 52430 ) FS ;
    - spare_202_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 5080 52160 ) N ;
    - spare_202_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 5080 52430 ) FS ;
    - spare_203_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 7080 52160 ) N ;
    - spare_203_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 7080 52430 ) FS ;
    - spare_204_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 9080 52160 ) N ;
    - spare_204_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 9080 52430 ) FS ;
    - spare_205_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 11080 52160 ) N ;
    - spare_205_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 11080 52430 ) FS ;
    - spare_206_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 13080 52160 ) N ;
    - spare_206_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 13080 52430 ) FS ;
    - spare_207_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 15080 52160 ) N ;
    - spare_207_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 15080 52430 ) FS ;
    - spare_208_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 17080 52160 ) N ;
    - spare_208_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 17080 52430 ) FS ;
    - spare_209_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 19080 52160 ) N ;
    - spare_209_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 19080 52430 ) FS ;
    - spare_210_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 21080 52160 ) N ;
    - spare_210_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 21080 52430 ) FS ;
    - spare_211_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 23080 52160 ) N ;
    - spare_211_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 23080 52430 ) FS ;
    - spare_212_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 25080 52160 ) N ;
    - spare_212_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 25080 52430 ) FS ;
    - spare_213_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 27080 52160 ) N ;
    - spare_213_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 27080 52430 ) FS ;
    - spare_214_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 29080 52160 ) N ;
    - spare_214_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 29080 52430 ) FS ;
    - spare_215_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 31080 52160 ) N ;
    - spare_215_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 31080 52430 ) FS ;
    - spare_216_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 33080 52160 ) N ;
    - spare_216_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 33080 52430 ) FS ;
    - spare_217_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 35080 52160 ) N ;
    - spare_217_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 35080 52430 ) FS ;
    - spare_218_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 37080 52160 ) N ;
    - spare_218_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 37080 52430 ) FS ;
    - spare_219_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 39080 52160 ) N ;
    - spare_219_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 39080 52430 ) FS ;
    - spare_220_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 41080 52160 ) N ;
    - spare_220_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 41080 52430 ) FS ;
    - spare_221_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 43080 52160 ) N ;
    - spare_221_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 43080 52430 ) FS ;
    - spare_222_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 45080 52160 ) N ;
    - spare_222_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 45080 52430 ) FS ;
    - spare_223_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 47080 52160 ) N ;
    - spare_223_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 47080 52430 ) FS ;
    - spare_224_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 49080 52160 ) N ;
    - spare_224_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 49080 52430 ) FS ;
    - spare_225_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 51080 52160 ) N ;
    - spare_225_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 51080 52430 ) FS ;
    - spare_226_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 53080 52160 ) N ;
    - spare_226_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 53080 52430 ) FS ;
    - spare_227_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 55080 52160 ) N ;
    - spare_227_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 55080 52430 ) FS ;
    - spare_228_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 57080 52160 ) N ;
    - spare_228_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 57080 52430 ) FS ;
    - spare_229_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 59080 52160 ) N ;
    - spare_229_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 59080 52430 ) FS ;
    - spare_230_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 61080 52160 ) N ;
    - spare_230_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 61080 52430 ) FS ;
    - spare_231_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 63080 52160 ) N ;
    - spare_231_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 63080 52430 ) FS ;
    - spare_232_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 65080 52160 ) N ;
    - spare_232_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 65080 52430 ) FS ;
    - spare_233_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 67080 52160 ) N ;
    - spare_233_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 67080 52430 ) FS ;
    - spare_234_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 69080 52160 ) N ;
    - spare_234_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 69080 52430 ) FS ;
    - spare_235_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 71080 52160 ) N ;
    - spare_235_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 71080 52430 ) FS ;
    - spare_236_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 73080 52160 ) N ;
    - spare_236_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 73080 52430 ) FS ;
    - spare_237_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 75080 52160 ) N ;
    - spare_237_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 75080 52430 ) FS ;
    - spare_238_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 77080 52160 ) N ;
    - spare_238_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 77080 52430 ) FS ;
    - spare_239_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 79080 52160 ) N ;
    - spare_239_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 79080 52430 ) FS ;
    - spare_240_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 81080 52160 ) N ;
    - spare_240_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 81080 52430 ) FS ;
    - spare_241_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 83080 52160 ) N ;
    - spare_241_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 83080 52430 ) FS ;
    - spare_242_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 85080 52160 ) N ;
    - spare_242_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 85080 52430 ) FS ;
    - spare_243_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 87080 52160 ) N ;
    - spare_243_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 87080 52430 ) FS ;
    - spare_244_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 89080 52160 ) N ;
    - spare_244_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 89080 52430 ) FS ;
    - spare_245_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 91080 52160 ) N ;
    - spare_245_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 91080 52430 ) FS ;
    - spare_246_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 93080 52160 ) N ;
    - spare_246_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 93080 52430 ) FS ;
    - spare_247_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 95080 52160 ) N ;
    - spare_247_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 95080 52430 ) FS ;
    - spare_248_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 97080 52160 ) N ;
    - spare_248_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 97080 52430 ) FS ;
    - spare_249_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 99080 52160 ) N ;
    - spare_249_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 99080 52430 ) FS ;
    - spare_250_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 52700 ) N ;
    - spare_250_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 1080 52970 ) FS ;
    - spare_251_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 3080 52700 ) N ;
    - spare_251_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 3080 52970 ) FS ;
    - spare_252_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 5080 52700 ) N ;
    - spare_252_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 5080 52970 ) FS ;
    - spare_253_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 7080 52700 ) N ;
    - spare_253_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 7080 52970 ) FS ;
    - spare_254_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 9080 52700 ) N ;
    - spare_254_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 9080 52970 ) FS ;
    - spare_255_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 11080 52700 ) N ;
    - spare_255_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 11080 52970 ) FS ;
    - spare_256_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 13080 52700 ) N ;
    - spare_256_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 13080 52970 ) FS ;
    - spare_257_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 15080 52700 ) N ;
    - spare_257_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 15080 52970 ) FS ;
    - spare_258_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 17080 52700 ) N ;
    - spare_258_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 17080 52970 ) FS ;
    - spare_259_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 19080 52700 ) N ;
    - spare_259_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 19080 52970 ) FS ;
    - spare_260_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 21080 52700 ) N ;
    - spare_260_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 21080 52970 ) FS ;
    - spare_261_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 23080 52700 ) N ;
    - spare_261_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 23080 52970 ) FS ;
    - spare_262_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 25080 52700 ) N ;
    - spare_262_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 25080 52970 ) FS ;
    - spare_263_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 27080 52700 ) N ;
    - spare_263_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 27080 52970 ) FS ;
    - spare_264_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 29080 52700 ) N ;
    - spare_264_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 29080 52970 ) FS ;
    - spare_265_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 31080 52700 ) N ;
    - spare_265_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 31080 52970 ) FS ;
    - spare_266_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 33080 52700 ) N ;
    - spare_266_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 33080 52970 ) FS ;
    - spare_267_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 35080 52700 ) N ;
    - spare_267_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 35080 52970 ) FS ;
    - spare_268_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 37080 52700 ) N ;
    - spare_268_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 37080 52970 ) FS ;
    - spare_269_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 39080 52700 ) N ;
    - spare_269_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 39080 52970 ) FS ;
    - spare_270_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 41080 52700 ) N ;
    - spare_270_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 41080 52970 ) FS ;
    - spare_271_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 43080 52700 ) N ;
    - spare_271_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 43080 52970 ) FS ;
    - spare_272_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 45080 52700 ) N ;
    - spare_272_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 45080 52970 ) FS ;
    - spare_273_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 47080 52700 ) N ;
    - spare_273_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 47080 52970 ) FS ;
    - spare_274_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 49080 52700 ) N ;
    - spare_274_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 49080 52970 ) FS ;
    - spare_275_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 51080 52700 ) N ;
    - spare_275_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 51080 52970 ) FS ;
    - spare_276_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 53080 52700 ) N ;
    - spare_276_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 53080 52970 ) FS ;
    - spare_277_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 55080 52700 ) N ;
    - spare_277_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 55080 52970 ) FS ;
    - spare_278_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 57080 52700 ) N ;
    - spare_278_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 57080 52970 ) FS ;
    - spare_279_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 59080 52700 ) N ;
    - spare_279_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 59080 52970 ) FS ;
    - spare_280_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 61080 52700 ) N ;
    - spare_280_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 61080 52970 ) FS ;
    - spare_281_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 63080 52700 ) N ;
    - spare_281_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 63080 52970 ) FS ;
    - spare_282_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 65080 52700 ) N ;
    - spare_282_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 65080 52970 ) FS ;
    - spare_283_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 67080 52700 ) N ;
    - spare_283_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 67080 52970 ) FS ;
    - spare_284_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 69080 52700 ) N ;
    - spare_284_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 69080 52970 ) FS ;
    - spare_285_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 71080 52700 ) N ;
    - spare_285_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 71080 52970 ) FS ;
    - spare_286_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 73080 52700 ) N ;
    - spare_286_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 73080 52970 ) FS ;
    - spare_287_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 75080 52700 ) N ;
    - spare_287_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 75080 52970 ) FS ;
    - spare_288_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 77080 52700 ) N ;
    - spare_288_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 77080 52970 ) FS ;
    - spare_289_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 79080 52700 ) N ;
    - spare_289_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 79080 52970 ) FS ;
    - spare_290_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 81080 52700 ) N ;
    - spare_290_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 81080 52970 ) FS ;
    - spare_291_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 83080 52700 ) N ;
    - spare_291_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 83080 52970 ) FS ;
    - spare_292_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 85080 52700 ) N ;
    - spare_292_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 85080 52970 ) FS ;
    - spare_293_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 87080 52700 ) N ;
    - spare_293_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 87080 52970 ) FS ;
    - spare_294_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 89080 52700 ) N ;
    - spare_294_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 89080 52970 ) FS ;
    - spare_295_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 91080 52700 ) N ;
    - spare_295_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 91080 52970 ) FS ;
    - spare_296_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 93080 52700 ) N ;
    - spare_296_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 93080 52970 ) FS ;
    - spare_297_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 95080 52700 ) N ;
    - spare_297_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 95080 52970 ) FS ;
    - spare_298_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 97080 52700 ) N ;
    - spare_298_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 97080 52970 ) FS ;
    - spare_299_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( 99080 52700 ) N ;
    - spare_299_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( 99080 52970 ) FS ;
END COMPONENTS
END DESIGN
