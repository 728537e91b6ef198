210929d2feb00e73e72119f15de434f7  final.def
