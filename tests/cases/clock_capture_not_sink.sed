/^capture\t/s/s5_t1\[1\]/s5_t1[9]/
