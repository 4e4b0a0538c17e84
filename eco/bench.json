{
  "plusargs": ["+rdi"],
  "runs": []
}
