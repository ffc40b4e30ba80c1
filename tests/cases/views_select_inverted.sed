s/when : "test_mode";/when : "SHIFT_ARC";/
s/when : "!test_mode";/when : "test_mode";/
s/when : "SHIFT_ARC";/when : "!test_mode";/
