s/^pin\tmaster\t/instance\tmaster\t/
