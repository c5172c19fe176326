VERSION 5.8 ;
MACRO block
  SIZE 10 BY 10 ;
END block
