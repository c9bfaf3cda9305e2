# timing repair after placement

repair_timing_helper -setup
