513b6afea6c64f3fe4aa49e600909970ca65f875bafec8df373c677f9e8874db  final.def
65c1a2c7820b6167cb2bbbea2bd7483ddba3bf87760bce9cb2b804bb7bc640d5  final.gds
684e8078ecfff8f1a2a6821549776f93322700cc22a01faa54a2fd714cb4d896  final.v
